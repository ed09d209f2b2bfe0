signoff-top-3: whole sign-off of the top, third try
===================================================

``signoff run signoff/feed_merger.toml --record -j 13`` from commit 0581c1e (a clean checkout
beside the project, with the same build folder) on the route-5 top, with the route-3 partition as
its four macros, started at 17:06 and was stopped at 00:28 the next day to land, before
its end. Checks as they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``design``, ``structure``
     - PASS (2, 2, 14 and 7 items)
     - 0 to 135
   * - ``bench``, ``coverage``, ``equiv``
     - PASS: 15 of 15 (the runs took 51 s in all), 3 of 3, 6 of 6
     - 189, 344, 398
   * - ``placement``, ``gatesim``, ``rtl``
     - PASS: 4 of 4, 22 of 22, 7 of 7
     - 571, 884, 1,251
   * - ``mutants``
     - OPEN: 25 of 30 (before the ``long_message`` run; mut-4 has 26 of 30), control 16 of 20
     - 1,466
   * - ``grid``, ``lvs``, ``power``
     - PASS: 7 of 7, 7 of 7, 4 of 4
     - 8,251, 9,052, 10,595
   * - ``electrical``
     - FAIL: 18 of 19, ``port_buffers``: axil_rst_n meets logic with no buffer
     - 11,447
   * - ``parasitics``, ``slack``, ``corners``
     - PASS: 3 of 3, 72 of 72, 14 of 14
     - 11,452 to 11,471
   * - ``drc``
     - PASS: 3 of 3, on 878 of the die's 4,386 windows
     - 12,522
   * - ``crossings``
     - PASS: 7 of 7
     - 16,695
   * - ``macros``
     - PASS: 15 of 15
     - 22,100

Not reached: routing, ir, clocks, sdc, constrained, exceptions, levels, goals, faults and
record. The timing audits took 82 minutes for capture mode and 80 for shift mode (ended 23:06),
and func mode's audit, started at 23:16, was still running at the stop. Sign-off's worst slack, from the ``setup.rpt`` and ``hold.rpt`` of
each mode and corner of this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ns)
     - Hold at FF (ns)
   * - func
     - +0.0049
     - +0.0074
   * - shift
     - +1.7706
     - +0.0074
   * - capture
     - +0.1704
     - +0.0074

DRC passes, with the note that 397,020 markers lie in 16 rules that stock blocks break too and
are not judged. The raw markers that signoff-top-2 left as a lead are therefore of those rules.
The electrical miss is in ``signoff/pending``: the port buffering step of detailed placement left
both reset inputs unbuffered, and rst_n passes only because electrical repair buffered its loads.

The run took this long because sign-off lets its OpenROAD steps run side by side only while their
estimated memory fits, and it expects itself to grow to 60 times the routed database's size. The
top's database (633 MB) holds 2,379,527 instances, 2,315,955 of them the kit's two filler cells
(``FILLER`` and ``FILLERxp5``), so the estimate alone exceeds the machine and every OpenROAD step
ran alone: nine timing runs of about 12 minutes, then a timing audit for each mode, the first of
which took 82 minutes. Wider cells in place of most fillers (the kit's decap cells) would shrink
the database and let these steps share the machine. That is a layout change at both levels and
has not been made.
