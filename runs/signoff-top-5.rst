signoff-top-5: whole sign-off of the top on route-7
===================================================

``signoff run signoff/feed_merger.toml --record -j 8`` at commit 486a4c5 on route-7, with the
route-7 partition (signoff-inflate-2) as its four macros, started at 05:02, with nothing else heavy
on the machine but a run of the electrical check alone (`electrical-1 <electrical-1.rst>`__) from 07:56. The kernel's
out-of-memory score of the command's tool runs was raised (its mutant proofs most), so that the
killer would take one of them before the command itself; lowering the command's own score is not
permitted here. At about 05:27 the killer ended the mutant check's equivalence proof of the survivors
(15.6 GB); the mutant check notes that the survivors were not tried for equivalence, and counts
them as survivors. Checks as they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``design``, ``structure``
     - PASS (2, 2, 14 and 7 items)
     - 0 to 134
   * - ``bench``, ``placement``, ``crossings``, ``coverage``, ``equiv``
     - PASS: 16 of 16 (the runs took 88 s in all, against the 40 s aimed at), 4 of 4, 7 of 7, 3 of
       3, 6 of 6
     - 316 to 516
   * - ``grid``, ``power``, ``parasitics``
     - PASS: 7 of 7, 4 of 4 (each partition with the 92.02 mW of its own run), 3 of 3
     - 1,654 to 2,604
   * - ``electrical``
     - FAIL: 19 of 20. The one failed item is ``pending/port_buffers``: nothing fails under the
       pending row for ``axil_rst_n``'s buffer any more, and the command asks for the row to be
       removed. Every port is buffered; slew and load pass in every mode and corner
     - 2,606
   * - ``slack``, ``corners``
     - PASS: 72 of 72, 14 of 14
     - 2,634, 2,638
   * - ``gatesim``, ``rtl``
     - PASS: 24 of 24, 7 of 7 (96 of 91,623 compare points rest on 20,000 random cycles)
     - 2,717, 2,723
   * - ``mutants``
     - PASS: 26 of 30 (86.7%, 85% needed; 24 caught and 2 that hung the bench) and 16 of 20 in
       control logic (80%, 70% needed); the proof of the survivors was ended by the
       out-of-memory killer
     - 2,894
   * - ``lvs``, ``macros``
     - PASS: 7 of 7, 15 of 15
     - 3,156, 3,247
   * - ``ir``
     - PASS: VDD 1.54% (10.8 mV), VSS 1.61% (11.3 mV), at most 2.0%, from 828 and 826 feed
       points
     - 3,918
   * - ``routing``
     - PASS: 6 of 6; the router's checker finds no marker with the decap cells in place
     - 7,179
   * - ``exceptions``, ``clocks``, ``constrained``, ``sdc``
     - PASS: 3 of 3, 24 of 24, 26 of 26, 33 of 33 (the three modes' timing audits ran side by
       side, about 90 minutes)
     - 8,134 to 8,141
   * - ``drc``
     - PASS: 3 of 3, on 878 of the die's 4,386 windows (399,316 markers in 16 rules that stock
       blocks break too, not judged), with the decap cells in place
     - 12,194
   * - ``levels``, ``goals``
     - PASS: 1 of 1 (signoff-inflate-2's PASS, on the same GDS and RTL), 1 of 1
     - 12,194
   * - ``frozen``, ``antenna``, ``rebuilt``, ``faults``, ``record``
     - not applicable (``record``: 14 figures written to ``runs/signoff.csv``)
     -

Verdict, at 08:25 after 3 h 23 min: **SIGNOFF FAIL feed_merger (not signed off): 28 passed;
failed: electrical**. This is the first whole run of the top to reach its end. Its one failed item
is a stale row of ``signoff/pending``; the row was taken off after the electrical check had ended
(commit 608fb32). No check found a fault in the design or the layout.

Sign-off's worst slack, from the ``setup.rpt`` and ``hold.rpt`` of each mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ns)
     - Hold at FF (ns)
   * - func
     - +0.0156
     - +0.0087
   * - shift
     - +1.7841
     - +0.0087
   * - capture
     - +0.1234
     - +0.0087

Figures written to ``runs/signoff.csv``: 73,699 synthesized cells, cell area 17,603 um2, power
458.09 mW at TT (each partition with its own run's 92.02 mW), wire 1,470,470 um, 186,447 timed
endpoints, 11 exceptions covering 10,972 endpoints. Its ``die_area_um2`` (429,549) and
``core_area_um2`` (426,453) are the command's, and are those of the L's bounding box; the L itself is
286,359 um2 (``doc/specification.rst``, RTL freeze and the as-built outlines).
