signoff-top-7: whole sign-off of the top on route-8, signed off
===============================================================

``make signoff-feed_merger SIGNOFF_TOP_JOBS=8 SIGNOFF_ARGS=--record`` (``signoff run
signoff/feed_merger.toml -j 8 --record``) at commit 2076d67, with sign-off 1.6d, on route-8's top
over route-8's partition, started at 04:12 as soon as signoff-inflate-5 had passed, and ended at
07:49, after 3 h 37 min (13,010 s). The out-of-memory score of the command's tool runs was raised
to 300, as for signoff-top-5, and every other job of the day ran at 500 or 1,000. Beside it ran
the changed revision's ECO checks and builds (eco-3), the top bench runs of eco-bench-top-1 and
bench-speed-1, and from 06:34 the changed partition's whole sign-off.

The process tree's peak was 47.7 GB at 810 s (the command's own process 23.7 GB, laypnr
17.1 GB, synthesis in the mutant check 11.4 GB). At about 04:25 the out-of-memory killer ended
four processes of the side jobs and then the mutant check's equivalence proof of the survivors
(11.8 GB), which the check notes ("survivors were not tried for equivalence") and counts as
survivors, as in signoff-top-5 and signoff-top-6. At 07:10 it ended the changed partition's
sign-off (its own process at 18.4 GB, score 1,000), which this run outlived.

Verdict: **SIGNOFF PASS feed_merger: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record**. The record check wrote the run's 14 main figures to ``runs/signoff.csv``, since route-8
had moved them, and compared none.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``design``, ``structure``, ``placement``, ``bench``
     - PASS (2, 2, 14, 7, 4 and 16 items); the bench's runs took 88 s in the command's count
     - 0 to 270
   * - ``grid``, ``equiv``, ``coverage``, ``crossings``
     - PASS: 7 and 6 items, lines 97.3% and branches 94.6%, 7 items
     - 365 to 471
   * - ``macros``, ``rtl``, ``parasitics``, ``electrical``, ``gatesim``
     - PASS: 15, 7, 3, 19 and 24 items
     - 2,255 to 2,564
   * - ``slack``, ``corners``
     - PASS: 72 of 72 (setup +9.0 ps at SS in func, from ``s_axis_in2_tkeep[5]`` to its ingress
       register; hold +7.2 ps at FF), 14 of 14
     - 2,594, 2,611
   * - ``power``, ``lvs``, ``ir``
     - PASS: 458.9 mW at TT on ``workload``; 7 items; VDD 1.70% and VSS 1.66% (at most 2.0%)
     - 2,777 to 4,184
   * - ``mutants``
     - PASS: 26 of 30 (86.7%, at least 85) and 16 of 20 in control logic (80%, at least 70)
     - 4,658
   * - ``routing``
     - PASS: 6 of 6
     - 7,669
   * - ``exceptions``, ``clocks``, ``constrained``, ``sdc``
     - PASS: 3 of 3 (11 exceptions over 10,978 endpoints), 24, 26 and 33 items
     - 8,484 to 8,493
   * - ``drc``
     - PASS: 3 of 3, on 878 of the die's 4,386 windows (395,557 markers in 16 rules that stock
       blocks break too, not judged)
     - 12,982
   * - ``levels``, ``goals``
     - PASS: 1 of 1 (signoff-inflate-5), 2 of 2 (``bench_descriptor_latency_cycles`` 19, at
       most 24; ``die_area_um2`` 429,550, at most 429,550)
     -

Against signoff-top-6 on route-7, setup slack fell from +15.6 to +9.0 ps and hold from +8.7 to
+7.2 ps, and the IR drop rose from 1.54% and 1.61% to 1.70% and 1.66%. The top's mutant score
stands at its bar with no margin (26 of 30, where 25 would fail).

What this run does not cover: it signs off the base revision's top alone. It was started by hand
after the partition's run, not by one ``make signoff`` from a clean checkout, and the changed
revision's top has had no whole run.
