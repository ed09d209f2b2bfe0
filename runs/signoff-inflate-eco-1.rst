signoff-inflate-eco-1: whole sign-off of the changed partition on route-8, signed off
=====================================================================================

``make signoff-inflate-eco SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` (``signoff run
signoff/inflate-eco.toml -j 4 --record``) at commit 66d73e5, with sign-off 1.6d, on the ECO of
run eco-3 over route-8's partition. It started at 07:31, in the last 20 minutes of signoff-top-7's
DRC windows, and took 73.5 min (4,411 s). Its tree peaked at 30.7 GB at 3,157 s (the command's
own process 18.9 GB). A first try at 06:34, beside those windows from their start, was ended by
the out-of-memory killer after 32 minutes (schedule-1).

Verdict: **SIGNOFF PASS inflate-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record**. This is the changed revision's first whole run to pass. Its record check wrote its 17
main figures to ``runs/signoff.csv``, the first for this configuration, and compared none.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen`` against route-8's routed partition (pins, pin order, outline, clock tree with
       the two new flops excepted, placement)
     - PASS, 6 of 6
   * - ``goals``
     - PASS, 5 of 5: ``cells_added`` 11 (at most 150), ``cells_moved`` 0 (at most 1,798), one code
       per cycle (1.0, and 1.0 with resend holes marked), copy efficiency 1.0, die area 43,014 um2
   * - ``slack``
     - PASS, 36 of 36: setup +42.7 ps at SS, hold +12.1 ps at FF (base: +42.8 and +12.1 ps)
   * - ``bench``, ``gatesim``
     - PASS, 15 of 15 and 24 of 24, the marked runs included
   * - ``coverage``, ``mutants``
     - PASS: lines 99.1%, branches 97.8%; 28 of 30 and 18 of 20 in control logic
   * - ``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing``, ``ir``
     - PASS; 0 DRC violations on 90 of 450 windows; IR drop 0.61% and 0.59% (at most 1.0%)
   * - every other check
     - PASS (lock, size, placement, design, structure, grid, crossings, parasitics, electrical,
       corners, macros, power, exceptions, clocks, constrained, sdc)

What this run does not cover: the changed top has had no whole run, and its ``frozen`` table is
refused by the command (``signoff/pending``), so the resend-hole revision is signed off at the
partition only.
