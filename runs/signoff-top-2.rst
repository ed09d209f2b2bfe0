signoff-top-2: whole sign-off of the rebuilt top
================================================

``signoff run signoff/feed_merger.toml --record -j 14`` from commit 05c77d9 on the route-5 top,
with the route-3 partition as its four macros, started at 12:11 and was stopped at 15:26 (3 h 15
min in) to land, before its end. At that time DRC had ended 569 of its 878 windows, and the
timing runs (three modes at three corners, one after the other, about 12 minutes each) had one
left. Checks as they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``structure``, ``design``
     - PASS (2, 2, 7 and 14 items)
     - 0 to 122
   * - ``bench``
     - PASS: 15 of 15, the runs took 42 s in all
     - 173
   * - ``equiv``, ``coverage``
     - PASS: 6 of 6, 3 of 3
     - 324, 383
   * - ``gatesim``
     - PASS: 22 of 22 (0 of 22 in signoff-top-1)
     - 783
   * - ``rtl``
     - PASS: 7 of 7, 96 of 91,623 compare points on 20,000 random cycles
     - 1,211
   * - ``mutants``
     - OPEN: 25 of 30 (26 needed), control logic 16 of 20
     - 1,392
   * - ``crossings``
     - PASS: 7 of 7 (the reset and the scan inputs, which failed in signoff-top-1)
     - 8,339
   * - ``power``
     - PASS: 4 of 4
     - 9,025
   * - ``lvs``, ``placement``
     - PASS: 7 of 7, 4 of 4
     - 11,363, 11,397

Not reached: drc, routing, ir, grid, macros, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals, faults and record. The two reset changes did what they
were for: the gate simulation and the crossing check pass.

The IR-drop step had written its VDD report before the stop, and it reads well over the limit,
so the ``ir`` check will fail. From ``ir/VDD.log`` of this run:

.. code-block:: text

   Total power      : 4.58e-01 W
   Worstcase IR drop: 5.18e-02 V
   Percentage drop  : 7.40 %

The limit is 3% per rail, of which 2.0% is the top's share. The feed points are one point per
bump on the nearest M9 strap (``signoff/feed_merger_bumps.toml``), and M9 is thin, so each bump
feeds its strap through a single point. The next step is to give each bump the points that a pad
of its width covers on its strap, and to read the drop map for where the worst drop lies; the
VSS report and the check's own figures were not reached. The item is in ``signoff/pending``.

The DRC windows that ended (569) hold markers in their raw reports beyond the rules that stock
blocks break: GCUT.AUX.1 (1,951), M4.S.2 (1,054), M2.A.1 (219), M4.W.5, M5.W.5 and M6.W.5 (76, 78
and 8), ACTIVE.AUX.1 (16) and a few on M3. Each window is cut with a margin, and the check counts
only markers that it places in the window. Whether these lie there was not established, since the
check did not report, so they are only a lead for the next run.

Its DRC ran at about seven windows a minute on 13 cores, so the whole run needs about five hours
on this machine. The next one starts first in a session, with nothing else running beside it.
