top-checks-10: the sign-off command's checks on route-10, all but the routing and DRC checks
============================================================================================

``signoff run signoff/feed_merger.toml --only lock,size,design,structure,placement,bench,grid,equiv,
coverage,crossings,gatesim,parasitics,electrical,slack,corners,mutants,rtl,lvs,macros,power,ir,
exceptions,clocks,constrained,sdc,levels,goals -j 8 --out build/sig/top-10`` at commit 0aa7b40
(RTL, bench and flow of 1d89407), with sign-off 1.6d, on route-10's top over route-9's partition.
It started at 23:05, once the changed partition's whole run had ended, and its process tree
peaked at 47.8 GB at 492 s (two synthesis runs of the mutant check at 11.7 and 11.4 GB). The routing and DRC checks
were left out because they take most of a whole run (to 7,669 s and 12,982 s in signoff-top-7),
and a whole run of the top did not fit in the day's remaining time. This is not a sign-off: only
a whole run can give SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``, ``size``, ``structure``, ``placement``, ``design``, ``bench``, ``equiv``, ``grid``,
       ``crossings``, ``coverage``
     - PASS (the bench's runs took 78 s in the command's count)
   * - ``gatesim``
     - PASS, 24 of 24: every run from the all-ones start now passes, where signoff-top-8 failed
       all of them
   * - ``electrical``
     - **FAIL, 16 of 19**: one pin over the slow corner's slew limit in each mode,
       ``_098775_/B`` at 0.389 ns against 0.32, the input of the ingress port 0 synchronizer's
       output gate, on its test-mode bypass net
   * - ``parasitics``, ``slack``, ``corners``
     - PASS; setup +2.7 ps at SS in func, hold +7.2 ps at FF
   * - ``mutants``
     - PASS: 26 of 30 and 16 of 20 in control logic; the survivors of signoff-top-8
   * - ``rtl``, ``lvs``, ``macros``, ``power``, ``ir``
     - PASS; IR drop VDD 1.69%, VSS 1.74% (at most 2.0%)
   * - ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``levels``, ``goals``
     - not reported: the run was stopped by hand at 6,050 s, 46 minutes after its last result
       (``ir``), to end the day's work; in signoff-top-7 these checks ended after the routing
       check, at 8,484 s

The bypass net's NOR2 stood 210 um from the AO21 that it feeds, and the flow marked every bypass
net dont_touch, so repair could not buffer it. Route-9's placement happened to keep the two close.
Only the gates must stay whole, so the flow now leaves the nets free (commit 6a94098, route-11).
