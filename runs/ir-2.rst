ir-2: the IR step on route-6
============================

``signoff run signoff/feed_merger.toml --only ir -j 2`` at commit 3297e01 on route-6, in its own
checkout and build folder:

.. code-block:: text

   drop/VDD pass 1.5366 % (at most 2), 10.8 mV at clkbuf_leaf_7__032451_ (74.25, 96.93)
   drop/VSS pass 1.6019 % (at most 2), 11.2 mV at clkbuf_leaf_22_clk (101.736, 114.48)
   fail pending/*: nothing fails under the pending row feed_merger:ir: remove the row

With the partition's supply pins in pieces, the worst nodes are now the top's own cells, within
the top's 2.0%. The ``ir`` row is off ``signoff/pending``. The whole sign-off has not run on
route-6.
