signoff-inflate-5: whole sign-off of the partition on route-8, signed off
=========================================================================

``make signoff-inflate SIGNOFF_JOBS=8`` (``signoff run signoff/inflate.toml -j 8``) at commit
192e405, with sign-off 1.6d, on route-8's partition as ``make flow`` rebuilt it that morning (its
DEF and netlist byte for byte as route-8's). It started at 03:24 and took 48 min (2,881 s). Beside
it ran the ECO of run eco-3, its equivalence check, gate-level runs and frozen table, the changed
top's build and ``make checks-eco``, and the top bench runs of eco-bench-top-1, all with a raised
out-of-memory score. The process tree's peak was 32.5 GB at 377 s (the command's own process
17.7 GB, laypnr 8.5 GB, synthesis in the mutant check 6.0 GB).

Verdict: **SIGNOFF PASS inflate: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults**. This is the partition's first whole run to pass on today's RTL, and the record check
passed against the figures that signoff-inflate-4's ``--only slack --record`` wrote.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``design``, ``bench``, ``structure``, ``placement``
     - PASS (2, 2, 14, 13, 7 and 4 items)
     - 0 to 118
   * - ``coverage``, ``grid``, ``crossings``, ``equiv``
     - PASS: lines 99.1%, branches 97.8%; 7, 2 and 6 items
     - 158 to 205
   * - ``lvs``, ``parasitics``, ``electrical``, ``slack``, ``corners``
     - PASS: 7, 3, 13, 36 and 11 items. Setup +42.8 ps at SS in func (``scan_in[5]`` to a link
       register's SI), hold +12.1 ps at FF
     - 763 to 1,254
   * - ``rtl``, ``macros``, ``gatesim``, ``power``
     - PASS: 6, 11, 20 and 3 items; 92.3 mW at TT on ``workload_codes``
     - 1,570 to 2,239
   * - ``drc``
     - PASS: 0 violations on 90 of the die's 450 windows (40,120 markers in 12 rules that stock
       blocks break too, not judged)
     - 2,489
   * - ``exceptions``, ``constrained``, ``clocks``, ``sdc``
     - PASS: 3, 19, 10 and 20 items (4 exceptions, no endpoint excepted)
     - 2,594 to 2,596
   * - ``mutants``
     - PASS: 28 of 30 (93.3%) and 18 of 20 in control logic (90%); 13 set aside by rule and
       redrawn
     - 2,770
   * - ``routing``, ``ir``
     - PASS: 6 items; VDD 0.61% and VSS 0.59% (at most 1.0%)
     - 2,786, 2,803
   * - ``goals``, ``record``
     - PASS: 3 and 18 items
     -

Its ``build/signoff/inflate/report.json`` is the partition run that the top's ``levels`` check
reads in signoff-top-7.
