eco-top-1: the changed revision's top, its own checks and the hand-off of both revisions
=========================================================================================

On a new machine with an empty build folder: ``make flow`` (8 threads), then ``make eco-inflate
eco-feed_merger``, ``make handoff`` and ``make checks-eco``, at the commit that adds the changed
top's rules and configuration (the one after 658670c). The base levels came out with route-7's
figures (flow's timing, cell counts and SLVT shares, ``make check-route check-floorplan slvt
checks``), and the ECO again added 14 cells and moved none.

The changed top is the base top's routed database, read with the changed partition's abstract and
timing views. Writing its final views took 17 s and each timing view 17 to 18 s, and each mode's
SDC about 8 s a level. Its DEF equals the base top's routed DEF byte for byte
(``make top-eco-unchanged``), and its merged GDS and timing views are its own.

.. list-table::
   :header-rows: 1

   * - Check (changed revision)
     - Result
   * - Scan shift, changed partition alone and under the top
     - PASS, 16 chains (1,205 cycles) and 88 chains (1,482 cycles)
   * - Four-state reset, changed partition alone and under the top
     - PASS, 3 and 14 control outputs known
   * - Flat timing over the changed partition, func
     - slow setup +1.0 ps, fast hold +9.0 ps (as the base)
   * - Flat timing, shift and capture
     - slow setup +1,706.6 and +119.1 ps, fast hold +9.0 ps in both
   * - ``make handoff``
     - 10 views and SHA256SUMS for each level of each revision, in ``build/handoff/base/`` and
       ``build/handoff/resend-hole/``, with an SDC of each mode (func, shift, capture)

The sign-off command on ``signoff/feed_merger-eco.toml``, limited to lock, design, frozen, macros
and goals (``--only``, ``-j 4``), passed lock, design (14 items) and macros (15 items, 644 s). It
refused the frozen table::

    ERROR frozen       0 of 1 items passed, 50 s
            error run: frozen.start is the final layout itself

so ``cells_added`` and ``cells_moved`` had no figure, and the goals on the bench's latency and the
die area had none either, since bench and placement were left out of that run. The frozen table and
its two goals are listed in ``signoff/pending`` with reasons that start with 'tool:', and the byte
comparison stands in. It was seen to fail on a copy of the changed top's DEF with one cell moved
by 54 database units.

Not run: a whole sign-off of either level of the changed revision, and a bench of the top with
resend holes marked on both connections of a book.
