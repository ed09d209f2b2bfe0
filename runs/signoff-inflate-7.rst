signoff-inflate-7: whole sign-off of the partition on today's bench and the rebuilt layout
==========================================================================================

``make signoff-inflate SIGNOFF_JOBS=8`` (``signoff run signoff/inflate.toml -j 8``, without
``--record``, so that its record check compares the figures with ``runs/signoff.csv``) at commit
c4137cf (the next commit changed only notes), with sign-off 1.6d, on the partition of
route-13-rebuilt and the partition bench with the resets around a copy error. The machine ran
nothing else. It took 2,765 s (46 min); the process tree's peak was 32.0 GB at 1,591 s (the
command's own process 19.3 GB, the timing tool 9.6 GB).

Verdict: **SIGNOFF PASS inflate: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults**. The record check compared all 18 recorded figures with route-9's in
``runs/signoff.csv`` and passed them.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-inflate-6 (route-9, bench before)
     - signoff-inflate-7 (route-13-rebuilt)
   * - Setup slack, func, SS
     - +35.4 ps
     - +35.4 ps
   * - Hold slack, FF
     - +9.9 ps
     - +9.9 ps
   * - Static IR drop
     - 0.67%
     - 0.61% (VDD), 0.67% (VSS)
   * - Mutants caught (all, control)
     - 28 of 30 (93.3%), 18 of 20 (90%)
     - 28 of 30 (93.3%), 18 of 20 (90%)
   * - Lines, branches
     - 99.1%, 97.8%
     - 99.1%, 97.8%
   * - Bench in the simulator
     - 9.6 s
     - 11.5 s (13 items, the ten runs among them)
   * - Synthesized cells
     - 80,115
     - 80,115
   * - Power at TT on ``workload``
     - 92.2 mW
     - 92.2 mW

The survivors are those of signoff-inflate-6 and infmut-1 (18, 19, 100 and 104). The bench's
time is read beside nothing else on this machine; infmut-1 read 10.7 s for the same bench.
