signoff-top-10: whole sign-off of the top on route-13, signed off
=================================================================

``make signoff-feed_merger SIGNOFF_TOP_JOBS=6 SIGNOFF_ARGS=--record`` (``signoff run
signoff/feed_merger.toml -j 6 --record``) at commit 2b972b8, with sign-off 1.6d, on route-13's top
over route-9's partition (``levels`` input: signoff-inflate-6, whose partition route-13 rebuilt
byte for byte). It started at 09:26 and ended at 14:24, after 4 h 58 min (17,882 s). The
out-of-memory score of the command's tool runs was raised to 300, as in signoff-top-5 to -9. The process tree reached
47.7 GB at about 650 s, when the mutant check's two proofs of the survivors (13 to 15 GB of
synthesis each) ran beside the command's own process (12 GB) and the timing sessions; the kernel
then ended one of those proofs, which the check notes, as in every whole run of the top since
signoff-top-5.

Verdict: **SIGNOFF PASS feed_merger: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record**

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``structure``, ``design``, ``placement``, ``grid``, ``coverage``,
       ``crossings``
     - PASS
     - 0 to 402
   * - ``bench``, ``equiv``
     - PASS (the bench's runs took 77 s in the command's count)
     - 691 and 698
   * - ``rtl``
     - PASS (96 of 92,505 compare points rest on 20,000 random cycles, as the command notes)
     - 2,641
   * - ``gatesim``, ``lvs``, ``power``, ``macros``
     - PASS, ``gatesim`` 24 of 24
     - 2,837 to 4,015
   * - ``ir``
     - PASS: VDD 1.83%, VSS 1.78% (at most 2.0%)
     - 4,542
   * - ``parasitics``, ``electrical``, ``slack``, ``corners``
     - PASS: ``slack`` 72 of 72, setup +2.1 (0.002115 ns) ps at SS, hold +7.0 (0.007013 ns) ps at FF
     - 4,614 to 4,632
   * - ``routing``
     - PASS, 6 of 6
     - 5,529
   * - ``mutants``
     - PASS: 26 of 30 (25 caught and 1 that hung the bench) and 16 of 20 in control logic, the
       same draw and survivors as signoff-top-9
     - 10,376
   * - ``exceptions``, ``constrained``, ``clocks``, ``sdc``
     - PASS: 3 of 3, 26 of 26, 24 of 24 and 33 of 33
     - 16,115 to 16,122
   * - ``drc``
     - PASS, 3 of 3: the deck ran on 878 of the die's 4,386 windows; 404,182 markers lie in 17
       rules that the command does not judge, since stock blocks break them too
     - 17,848
   * - ``levels``, ``goals``
     - PASS (``levels`` reads signoff-inflate-6)
     - 17,848
   * - ``record``
     - N/A: 14 figures written to ``runs/signoff.csv`` (this commit), not compared
     -
   * - ``frozen``, ``antenna``, ``rebuilt``, ``faults``
     - N/A: nothing frozen at this level, no antenna rules in the kit, no rebuilt view, no fault
       listed
     -

Beside it ran the decode front's unit bench (tables-2), the top bench's mutant runs of topmut-1
(whose first build the out-of-memory killer ended at about 650 s, together with one of the mutant
check's proofs), and two runs of the changed top with the out-of-memory killer's first choice:
``--only frozen`` (eco-frozen-14, 40 s), which was refused again with "frozen.start is the final
layout itself", and ``--only`` every check but ``frozen``, ``drc`` and ``record`` at 4 jobs
(eco-top-rest-14) from 11:20. That one passed ``lock``, ``size``, ``structure``, ``placement``,
``design``, ``grid`` and ``crossings`` and was then stopped by hand at about 11:50, since the two
commands together filled the machine's 47 GB and the DRC windows of this run had stopped moving
(119 at 11:20, 120 at 11:44). From then on nothing else heavy ran.

The DRC windows ran at 2 to 3 a minute while the command's timing audits held their slots (func and shift at SS
from about 10:47 for about 105 min, capture at SS from about 12:27), and at 4 to 8 a minute after
that: 10 windows done at 10:20, 119 at 11:29, 120 at 11:44, 216 at 12:41, 345 at 13:12, 570 at
13:42, 737 at 14:02 and all 878 by 14:22.

Against signoff-top-9 on the same layout, every figure that both runs gave is the same (setup +2.1
ps, hold +7.0 ps, IR 1.83% and 1.78%, mutants 26 of 30 and 16 of 20, gatesim 24 of 24), and the
bench took 77 s against 72 s. The recorded figures moved from those of signoff-top-7 (route-8): cell
area 17,949 to 18,072 um2, setup slack 9.0 to 2.1 ps, hold 7.2 to 7.0 ps, power 458.9 to 457.8 mW,
wire length 1.492 to 1.512 m.
