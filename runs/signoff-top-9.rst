signoff-top-9: whole sign-off of the top on route-13, stopped before its DRC windows ended
==========================================================================================

``make signoff-feed_merger SIGNOFF_TOP_JOBS=6 SIGNOFF_ARGS=--record`` (``signoff run
signoff/feed_merger.toml -j 6 --record``) at commit 251b544, with sign-off 1.6d, on route-13's top
over route-9's partition (``levels`` input: signoff-inflate-6, whose partition route-13 rebuilt
byte for byte). A first start at 8 jobs (03:14) was ended at 15 min by the out-of-memory killer,
which took the command's own process (14 GB) after the process tree had reached 47.7 GB, with the
mutant proofs' synthesis (12.5 GB) and the timing sessions beside it; nothing else of ours was
running then. The second start, at 6 jobs, began at 03:37. Our own checks, the changed top's
layout and views, and the changed top's checks in eco-top-elec-13 ran beside it with the
out-of-memory killer's first choice. The killer also ended the mutant check's proof of the
survivors (15 GB) at about 16 min, which the check notes, as in signoff-top-5 to -8.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``placement``, ``structure``, ``design``, ``grid``, ``equiv``,
       ``crossings``
     - PASS
     - 0 to 440
   * - ``bench``, ``coverage``
     - PASS (the bench's runs took 72 s in the command's count)
     - 1,328 and 1,920
   * - ``rtl``
     - PASS (96 of 92,505 compare points rest on random runs, as the command notes)
     - 2,712
   * - ``parasitics``, ``electrical``, ``corners``
     - PASS
     - 3,084 to 3,105
   * - ``slack``
     - **FAIL, 72 of 73**: every timing item passed, setup +2.1 ps at SS in func (from
       ``s_axis_in0_tuser[0]`` to ``u_ingress0.skid_word[0]``), hold +7.0 ps at FF; the one failed
       item is the pending row ``feed_merger:slack`` (route-11's -1.9 ps), "nothing fails under
       the pending row feed_merger:slack: remove the row"
     - 3,101
   * - ``power``, ``lvs``, ``macros``
     - PASS
     - 3,271 to 3,629
   * - ``gatesim``
     - PASS, 24 of 24
     - 4,103
   * - ``ir``
     - PASS: VDD 1.83%, VSS 1.78% (at most 2.0%)
     - 4,403
   * - ``routing``
     - PASS, 6 of 6
     - 6,148
   * - ``mutants``
     - PASS: 26 of 30 (25 caught and 1 that hung the bench) and 16 of 20 in control logic; the
       survivors are those of doc/verification.rst
     - 8,935
   * - ``exceptions``, ``constrained``, ``clocks``, ``sdc``
     - PASS: 3 of 3, 26 of 26, 24 of 24 and 33 of 33 (the longest of their timing audits, capture
       at SS, took 85 min)
     - 14,243 to 14,252
   * - ``drc``, ``levels``, ``goals``, ``faults``, ``record``
     - not reached: the run was stopped by hand at 07:35 (3 h 58 min), with 563 of the 878 DRC
       windows done, to land within the session; ``rebuilt``, ``frozen`` and ``antenna`` are N/A
     -

The failed item is bookkeeping: the row had stood for route-11's miss, and route-13 has no miss,
so the command asks for the row to go. With a failed check the verdict can only be FAIL, so the
run was not signed off whatever its other checks gave. The row is removed (this commit); no whole
run has been made since.

The DRC windows ran slowly beside the other checks' long sessions (three timing audits of one
thread each, 68 to 85 min) and our side work: 45 of 878 windows by 05:00, 144 by 06:00, 339 by
06:55 and 563 by 07:35. ``runs/signoff.csv`` was not renewed, since the run did not end. Before
the next whole run the pending list must hold only rows that still fail: the command fails a row
with nothing under it.
