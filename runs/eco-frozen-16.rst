eco-frozen-16: the changed top's frozen check tried again
=========================================================

``signoff run signoff/feed_merger-eco.toml --only frozen`` with an output folder of its own, at
6f14d96 with sign-off 1.6d, 29 s. The command refused the check once more, as in eco-frozen-14 and
eco-frozen-15:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 27 s
           error run: frozen.start is the final layout itself

The changed revision's top is still the base top's routed layout byte for byte, so the three
``tool:`` rows of ``signoff/pending`` (frozen, and the goals' cells_added and cells_moved) stay, and
``make top-eco-unchanged`` still stands in for them. Nothing else was run.
