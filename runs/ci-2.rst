ci-2: continuous integration from a clean clone, with the latency changes
=========================================================================

``.ci/run`` with an empty ``HOME`` on a fresh clone of commit 0b9725d, on this machine beside other
runs (a gate-level bench of the changed partition and, for its last hour, the partition's whole
sign-off). It passed in 92 min 43 s::

    LOCK PASS
    120 passed in 174.64s (0:02:54)
    eqcheck inflate layout detail_route: EQUIVALENT, exit 0, 49.36 s 2122752 kB
    eqcheck feed_merger layout detail_route: EQUIVALENT, exit 0, 37.78 s 2145116 kB
    CIEXIT 0

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Function, partition (``--only lock,design,bench,coverage,mutants -j 4``)
     - PASS: lines 99.1%, branches 97.8%, mutants 28 of 30 (93.3%) and 18 of 20 in control logic
       (90%)
   * - Function, top
     - PASS: bench 16 of 16 (the runs took 101 s), lines 97.3%, branches 94.6%, mutants 26 of 30
       (86.7%) and 16 of 20 (80%), the mutant check 2,599 s
   * - Flow, route check, equivalence
     - PASS: the same cell counts and SLVT shares as route-8 (88,981 and 103,658 routed cells,
       11.6% and 9.3% SLVT), routed netlists EQUIVALENT
   * - Early checks on both placed layouts, floorplan, scan and SLVT checks
     - PASS (SIGNOFF PARTIAL, 5 passed at each level)

The commits after 0b9725d change documents, pictures, the ECO's scripts and the make rules of the
ECO and of ``make signoff``, which ``make ci`` does not run, and the list of files whose checksum
each layout stage keeps (the ECO script left out), which changes no command of a build from an
empty folder. ``make -n ci`` was run on the later commits and parses. The last line of the log
above is printed by the wrapper that started the run.
