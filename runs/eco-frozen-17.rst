eco-frozen-17: the changed top's frozen check tried again on a new machine
==========================================================================

``make eco-designs eco-feed_merger`` (169 s, from route-13-rebuilt's layouts: the changed
partition's ECO, its views, and the changed top's final files, with ``make top-eco-unchanged``
reporting the layout equal to the base top's routed layout), then ``signoff run
signoff/feed_merger-eco.toml --only frozen`` with an output folder of its own, at a7a69d8 with
sign-off 1.6d, 28 s. The command refused the check once more, as in eco-frozen-14 to -16:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 25 s
           error run: frozen.start is the final layout itself

So the three ``tool:`` rows of ``signoff/pending`` (frozen, and the goals' cells_added and
cells_moved) stay, and ``make top-eco-unchanged`` still stands in for them. Nothing else was run.
