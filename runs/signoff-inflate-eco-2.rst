signoff-inflate-eco-2: whole sign-off of the changed partition on route-9, signed off
=====================================================================================

``make signoff-inflate-eco SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` (``signoff run
signoff/inflate-eco.toml -j 8 --record``) at commit dd602a8, on the changed partition built
by eco-4 (the ECO stage of 102df78), with sign-off 1.6d. It started at 22:18 with the machine to itself for its
first minutes, then beside the top's layout (route-10) and our own checks, and ended after 47 min
(2,838 s). The process tree's peak was 33.4 GB at 1,447 s.

Verdict: **SIGNOFF PASS inflate-eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record**. The record check wrote the run's 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-inflate-eco-1 (route-8, eco-3)
     - signoff-inflate-eco-2 (route-9, eco-4)
   * - Goals: cells added (at most 150), cells moved (at most 1,798)
     - 11, 0
     - 18, 0 (94 nets routed again)
   * - ``frozen`` against route-9's partition
     - 6 of 6
     - 6 of 6 (the clock tree's two allowed changes are the two new flops)
   * - Gate-level runs, the marked runs ``holes`` and ``holes_workload`` among them
     - 24 of 24
     - 24 of 24
   * - Codes per cycle with resend holes marked
     - 1.0
     - 1.0
   * - Setup slack, func, SS; hold slack, FF
     - +42.7 ps, +12.1 ps
     - +35.4 ps, +9.9 ps
   * - Static IR drop
     - 0.61%
     - 0.67%
   * - Mutants caught (all, control); lines, branches
     - 28 of 30, 18 of 20; 99.1%, 97.8%
     - 28 of 30, 18 of 20; 99.1%, 97.8%

The four survivors are the base partition's four (signoff-inflate-6), in the patched copy of the
RTL.
