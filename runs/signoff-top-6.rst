signoff-top-6: whole sign-off of the top on route-7, signed off
===============================================================

``signoff run signoff/feed_merger.toml --record -j 8`` at commit 806d402 (the limits with the
outline's goal copied in, ``signoff/pending`` empty) on route-7, from a worktree of that commit
whose ``build`` is the main build, with signoff-inflate-2's partition run under
``build/signoff/inflate``. Started at 14:43 and ended at 18:39, after 3 h 56 min. The OOM score of
the command's tool runs was raised as for signoff-top-5. Beside it ran simulations, synthesis and
equivalence proofs of the other work of the day, the partition's ECO, and from 17:21
signoff-inflate-3.

Verdict: **SIGNOFF PASS feed_merger: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record**. This is the top's first whole run to pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``structure``, ``design``, ``bench``
     - PASS (2, 2, 7, 14, 16 items); the bench's runs took 79 s in the command's count
     - 0 to 248
   * - ``placement``, ``crossings``, ``coverage``, ``equiv``
     - PASS: 4 of 4, 7 of 7, 3 of 3 (97.2% of lines, 94.6% of branches), 6 of 6
     - 291 to 664
   * - ``grid``, ``power``, ``macros``, ``gatesim``, ``rtl``
     - PASS: 7 of 7, 4 of 4 (458.1 mW at TT on ``workload``), 15 of 15, 24 of 24, 7 of 7
     - 2,675 to 3,356
   * - ``parasitics``, ``electrical``, ``slack``, ``corners``
     - PASS: 3 of 3, 19 of 19, 72 of 72 (setup +15.6 ps at SS in func, hold +8.7 ps at FF), 14 of 14
     - 3,398 to 3,461
   * - ``lvs``, ``ir``
     - PASS: 7 of 7; VDD 1.54% and VSS 1.61% (at most 2.0%)
     - 4,169, 4,926
   * - ``mutants``
     - PASS: 26 of 30 (86.7%, at least 85) and 16 of 20 in control logic (80%, at least 70). The
       out-of-memory killer ended the survivors' equivalence proof again (a proof process of
       15.8 GB at about 15:00), and the check says so in a note
     - 4,935
   * - ``routing``
     - PASS: 6 of 6
     - 8,183
   * - ``exceptions``, ``clocks``, ``constrained``, ``sdc``
     - PASS: 3 of 3 (11 exceptions over 10,972 endpoints), 24 of 24, 26 of 26, 33 of 33
     - 9,265 to 9,272
   * - ``drc``
     - PASS: 3 of 3, on 878 of the die's 4,386 windows (399,316 markers in 16 rules that stock
       blocks break too, not judged)
     - 14,089
   * - ``levels``, ``goals``
     - PASS: 1 of 1 (signoff-inflate-2), 2 of 2 (``bench_descriptor_latency_cycles`` 24, at
       most 24; ``die_area_um2`` 429,550, at most 429,550)
     -

What this run does not cover: its bench is that of commit 806d402, whose
``descriptor_latency_cycles`` was taken over uncompressed and control messages only. The exact
figure over every verdict and walk depth came later in the day (latency-1: 1,049 cycles), and the
goal is now listed in ``signoff/pending``, so a whole run on today's main gives SIGNOFF OPEN, not
PASS, until the merger core is changed (``doc/design_review.rst``, C1).

Memory of the run's process tree (``scripts/memory_trace.py``, from 20 minutes after its start):
a peak of 42.0 GB at about 35 minutes, when the mutant check's proofs (15.8 GB) ran beside the
command's own process (12 GB) and the timing runs; the command's own process reached 23.6 GB,
and one routing-check process 17.0 GB at about 1 h 50 min. From 2 h 35 min the run was in its
DRC windows and held about 17 GB.
