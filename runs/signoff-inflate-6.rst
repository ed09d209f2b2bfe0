signoff-inflate-6: whole sign-off of the partition on route-9, signed off
==========================================================================

``make signoff-inflate SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` (``signoff run signoff/inflate.toml -j
8 --record``) at commit 056ab5f, with sign-off 1.6d, on route-9's partition. It started at 20:14
beside the top's function checks (top-func-2) and our own checks and ECO runs, and ended after
48 min (2,900 s). The process tree's peak was 33.3 GB at 1,961 s (the command's own process
20.1 GB, the timing tool 9.8 GB).

Verdict: **SIGNOFF PASS inflate: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record**. The record check wrote the run's 16 figures to ``runs/signoff.csv``, since
route-9 moved them, and compared none.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-inflate-5 (route-8)
     - signoff-inflate-6 (route-9)
   * - Setup slack, func, SS
     - +42.8 ps
     - +35.4 ps
   * - Hold slack, FF
     - +12.1 ps
     - +9.9 ps
   * - Static IR drop
     - 0.61% (VDD), 0.59% (VSS)
     - 0.67%
   * - Mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30 (93.3%), 18 of 20 (90%)
   * - Lines, branches
     - 99.1%, 97.8%
     - 99.1%, 97.8%
   * - Bench in the simulator
     - 9.4 s
     - 9.6 s (13 items, the ten runs among them)
   * - Synthesized cells, placed cells
     - 79,529, 88,981
     - 80,115, 90,433
   * - Power at TT on ``workload``
     - 92.0 mW
     - 92.2 mW

The survivors are those of earlier runs: bit 14 of ``distance_start`` stuck at 1 (decode_loop), the
inverted distance-tail condition (header_build), ``item_kind == ITEM_TAIL`` stuck at 0 in
decode_control's ``last_stored_next`` and a constant bit of the extractor's tail loop.
