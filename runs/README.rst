Runs
====

Every run that decided something is in the table, failed ones too, with a short record of its own
(listed below). Figures are the flow's own timing at the slow corner (SS, 0.63 V, 100 C) with 5%
derates, 25 ps of setup uncertainty and scan flops in, and hold at the fast corner. Placed rows
have ideal clocks and hold before repair. Routed rows have the built trees, parasitics extracted
from the routed wires, and hold after repair. Overflow counts gcell edges over their real capacity
(edges over the adjusted capacity with free tracks left are not counted), and DRC counts the
router's markers left and the faults of its own checker (``drt::check_drc``). Sign-off's own
figures are in the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Cells (synth / placed)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `place-1 <place-1.rst>`__
     - ff1af38
     - inflate
     - detailed placement
     - 78,752 / 85,956
     - +26.1
     - 0
     - -2.1
     - n/a
     - n/a
     - die 43,014; cells 12,531
   * - `place-1 <place-1.rst>`__
     - ff1af38
     - feed_merger
     - detailed placement
     - 70,818 / 85,885
     - -316.1
     - -36,602
     - +6.0
     - n/a
     - n/a
     - cells 16,522
   * - `grt-trial <grt-trial.rst>`__
     - ff1af38
     - inflate
     - global route (trial)
     - as place-1
     - about -980 (before repair)
     - 
     - 
     - 2,764 gcell edges over
     - n/a
     - 
   * - `place-2 <place-2.rst>`__
     - 1ff51f1
     - inflate
     - detailed placement
     - 79,539 / 86,947
     - +31.1
     - 0
     - -1.3
     - n/a
     - n/a
     - cells 12,669
   * - `place-2 <place-2.rst>`__
     - 1ff51f1
     - feed_merger
     - detailed placement
     - 71,353 / 83,375
     - -472.7
     - -25,162
     - +8.7
     - n/a
     - n/a
     - cells 15,656
   * - `place-3 <place-2.rst>`__
     - b5383d3
     - feed_merger
     - detailed placement
     - 70,789 / 83,288
     - -422.1
     - -15,914
     - +7.9
     - n/a
     - n/a
     - cells 15,768
   * - `place-4 <place-4.rst>`__
     - 0b6933e
     - feed_merger
     - detailed placement
     - 70,789 / 84,527
     - -302.0
     - -11,334
     - +5.6
     - n/a
     - n/a
     - cells 15,843
   * - `place-5 <place-4.rst>`__ (failed try)
     - 0b6933e with three partition reset registers
     - feed_merger
     - detailed placement
     - / 84,722
     - -529.2
     - -16,171
     - +6.4
     - n/a
     - n/a
     - cells 15,879
   * - `place-6 <place-6.rst>`__
     - 8acffbf
     - inflate
     - detailed placement
     - 79,539 / 86,947
     - +31.1
     - 0
     - -1.3
     - n/a
     - n/a
     - cells 12,669
   * - `place-6 <place-6.rst>`__
     - 8acffbf
     - feed_merger
     - detailed placement
     - 73,834 / 87,440
     - -36.6
     - -3,726
     - +6.2
     - n/a
     - n/a
     - cells 16,274
   * - `route-0 <route-0.rst>`__
     - fa87977
     - inflate
     - detailed routing
     - 79,539 / 90,981
     - +30.0
     - 0
     - +12.2
     - 0
     - 0
     - cells 13,002
   * - `route-0 <route-0.rst>`__
     - fa87977
     - feed_merger
     - detailed routing
     - 73,834 / 123,126
     - +2.3
     - 0
     - +8.2
     - 0
     - 616 (notch pins)
     - cells 19,003
   * - `route-1 <route-1.rst>`__
     - 6bd7b82
     - inflate
     - detailed routing
     - 79,539 / 89,919
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - cells 12,884
   * - `route-1 <route-1.rst>`__
     - 6bd7b82
     - feed_merger
     - detailed routing
     - 73,834 / 99,633
     - +1.1
     - 0
     - +8.8
     - 0
     - 616 (notch pins)
     - cells 17,575
   * - route-2
     - b66511c
     - inflate
     - detailed routing
     - 79,539 / 89,919
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - cells 12,884
   * - route-2
     - b66511c
     - feed_merger
     - detailed routing
     - 73,834 / 103,423
     - +4.7
     - 0
     - +8.7
     - 0
     - 0
     - cells 17,694
   * - `route-3 <route-3.rst>`__
     - a687aad
     - inflate
     - detailed routing
     - 79,539 / 89,919
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - cells 12,884
   * - `route-3 <route-3.rst>`__
     - a687aad
     - feed_merger
     - detailed routing
     - 73,834 / 103,423
     - +4.7
     - 0
     - +8.7
     - 0
     - 0
     - cells 17,694
   * - `route-4 <route-4.rst>`__
     - 75ffe64
     - feed_merger
     - detailed routing
     - 73,834 / 99,055
     - +2.3
     - 0
     - +7.1
     - 0
     - 0
     - cells 17,398
   * - `route-5 <route-5.rst>`__
     - 59091fe
     - feed_merger
     - detailed routing
     - 73,713 / 101,472
     - +0.5
     - 0
     - +7.4
     - 0
     - 0
     - cells 17,707
   * - `route-8 <route-8.rst>`__
     - 3bc814c
     - inflate
     - detailed routing
     - 79,597 / 86,073
     - +38.2
     - 0
     - +12.3
     - 0
     - 0
     - die 43,014
   * - `route-8 <route-8.rst>`__
     - 3bc814c
     - feed_merger
     - detailed routing
     - 75,289 / 88,175
     - +2.6
     - 0
     - +7.2
     - 0
     - 0
     - die 429,550
   * - `eco-bench-top-1 <eco-bench-top-1.rst>`__
     - 51dda99
     - feed_merger, changed revision
     - RTL bench in Verilator, 13 runs with ``book_holes``: pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `frame-fixes-1 <frame-fixes-1.rst>`__
     - b4f1abe
     - inflate
     - RTL bench, 10 runs with the framing cases: pass; synthesis only
     - 80,004 / n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `timeout-conn-1 <timeout-conn-1.rst>`__
     - 6b46876
     - feed_merger
     - RTL bench, 12 runs: pass (``park_full_timeout`` fails before the mend)
     - 75,542 / n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route-9 <route-9.rst>`__
     - 056ab5f
     - inflate
     - detailed routing
     - 80,125 / 87,720
     - +22.8
     - 0
     - +10.3
     - 0
     - 0
     - die 43,014
   * - `route-9 <route-9.rst>`__
     - 056ab5f
     - feed_merger
     - detailed routing
     - 75,479 / 87,485
     - +5.6
     - 0
     - +7.8
     - 0
     - 0
     - die 429,550
   * - `eco-4 <eco-4.rst>`__
     - 102df78
     - inflate (resend-hole)
     - ECO on route-9, detailed routing
     - 18 added, 0 moved
     - +22.8
     - 0
     - +10.3
     - 0
     - 0
     - die 43,014
   * - `route-10 <route-10.rst>`__
     - 1d89407
     - feed_merger
     - detailed routing
     - 75,319 / 87,435
     - +2.2
     - 0
     - +7.3
     - 0
     - 0
     - die 429,550
   * - `route-11 <route-11.rst>`__
     - 6a94098
     - feed_merger
     - detailed routing
     - 75,319 / 88,050
     - +0.6
     - 0
     - +7.1
     - 0
     - 0
     - die 429,550
   * - `route-12 <route-12.rst>`__
     - d6f8ff3
     - feed_merger
     - detailed routing
     - 75,319 / 88,050
     - +5.9
     - 0
     - +7.1
     - 0
     - 0
     - die 429,550
   * - `route-13 <route-13.rst>`__
     - 251b544
     - feed_merger
     - detailed routing
     - 75,319 / 88,050
     - +5.9
     - 0
     - +7.1
     - 0
     - 0
     - die 429,550
   * - `topmut-1 <topmut-1.rst>`__
     - 8018e9d
     - feed_merger
     - RTL bench in Verilator, 12 runs: pass (three surviving mutants now fail ``workload`` or ``streams``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `tables-2 <tables-2.rst>`__
     - 5af5552
     - inflate
     - decode front's unit bench: pass (205 to 830 cycles from a block's end to the next block's first code, for headers of at most 259 code-length symbols)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-top-10 <signoff-top-10.rst>`__
     - 2b972b8
     - feed_merger
     - whole sign-off on route-13: SIGNOFF PASS (sign-off's own figures in the WNS and hold columns)
     - 75,305 / n/a
     - +2.1
     - 0
     - +7.0
     - n/a
     - deck clean on 878 windows
     - die 429,550
   * - `eco-frozen-14 <signoff-top-10.rst>`__
     - 2b972b8
     - feed_merger-eco
     - ``--only frozen``: refused, "frozen.start is the final layout itself" (the ``tool:`` row stays)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-top-rest-14 <signoff-top-10.rst>`__
     - 2b972b8
     - feed_merger-eco
     - ``--only`` all but frozen, drc and record: stopped by hand when memory ran out, 7 checks passed before
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-frozen-15 <signoff-top-eco-1.rst>`__
     - cdd5570
     - feed_merger-eco
     - ``--only frozen``: refused again, "frozen.start is the final layout itself" (the ``tool:`` row stays)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-top-eco-1 <signoff-top-eco-1.rst>`__
     - cdd5570
     - feed_merger-eco
     - whole sign-off on route-13 over the changed partition: SIGNOFF OPEN, 28 passed, open only ``frozen`` and ``goals`` (the three ``tool:`` rows); sign-off's own figures in the WNS and hold columns
     - 75,305 / n/a
     - +2.1
     - 0
     - +7.0
     - n/a
     - deck clean on 878 windows
     - die 429,550
   * - `tables-3 <tables-3.rst>`__
     - 64b5b93
     - inflate
     - decode front's unit bench: pass (1,008 cycles from a block's end to the first code of a block with the longest header)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-frozen-16 <eco-frozen-16.rst>`__
     - 6f14d96
     - feed_merger-eco
     - ``--only frozen``: refused again, "frozen.start is the final layout itself" (the ``tool:`` row stays)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `topmut-2 <topmut-2.rst>`__
     - 1166b18
     - feed_merger
     - ``--only lock,design,bench,coverage,mutants`` on the bench of topmut-1: pass, mutants 26 of 30 and 19 of 20 in control logic
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `topmut-eco-2 <topmut-2.rst>`__
     - 741ee6c
     - feed_merger-eco
     - the same on the changed top: pass, mutants 26 of 30 and 18 of 20 (survivor 109 reached only by ``book_holes``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `equiv-mutants-1 <topmut-2.rst>`__
     - 61cf354
     - inflate
     - ``tests/unit/equivalent_mutants``: survivors 3, 4 and 7 proved to change nothing, each claim failing on a broken copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `equiv-mutants-2 <topmut-2.rst>`__
     - cc106d1
     - inflate
     - ``tests/unit/equivalent_mutants``: survivors 3, 4, 7 and 14 proved to change no output, each claim failing on a broken copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `selftest-top-2 <topmut-2.rst>`__
     - 276c781
     - feed_merger-eco
     - ``make eco-bench-selftest-feed_merger``: ``book_holes`` fails on all four damaged copies, mutant 109 among them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-sim-top-2 <topmut-2.rst>`__
     - 741ee6c
     - feed_merger-eco
     - ``make eco-sim-feed_merger``: 13 of 13 runs pass, ``book_holes`` among them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route-13-rebuilt <route-13-rebuilt.rst>`__
     - e7d1253
     - feed_merger
     - ``make flow`` from an empty build folder on a new machine, 12.6 min of stages; ``make check-route`` as route-13 here and as route-9 for the partition (+22.8 ps, hold +10.3 ps)
     - 75,319 / 88,050
     - +5.9
     - 0
     - +7.1
     - 0
     - 0
     - die 429,550
   * - `topmut-3 <topmut-3.rst>`__
     - a7a69d8
     - feed_merger
     - ``--only lock,design,bench,coverage,mutants`` on the bench with the copy-error resets and ``OP_TAG`` read-back: pass, mutants 26 of 30 and 19 of 20, bench 70.4 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `infmut-1 <topmut-3.rst>`__
     - a7a69d8
     - inflate
     - the same on the partition: pass, mutants 28 of 30 and 18 of 20, bench 10.7 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `topmut-eco-3 <topmut-3.rst>`__
     - a7a69d8
     - feed_merger-eco
     - the same on the changed top: pass, mutants 26 of 30 and 18 of 20, bench 81.7 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `infmut-eco-1 <topmut-3.rst>`__
     - a7a69d8
     - inflate-eco
     - the same on the changed partition: pass, mutants 28 of 30 and 18 of 20, bench 8.8 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `benchtime-1 <topmut-3.rst>`__
     - e7d1253, a7a69d8
     - feed_merger
     - the top bench before and after, 12 runs one at a time: 81.5 s and 71.3 s (``resets`` 3.14 s and 4.94 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `faults-0 <faults-1.rst>`__
     - e7d1253
     - both
     - ``scripts/bench_faults.py`` on the benches before the new checks: 0 of 3 plays caught, exit 1 (the check seen to fail)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `faults-1 <faults-1.rst>`__
     - a7a69d8
     - both
     - ``make bench-faults``: 3 of 3 plays of the damaged copies caught, the unchanged copy passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-frozen-17 <eco-frozen-17.rst>`__
     - a7a69d8
     - feed_merger-eco
     - ``--only frozen``: refused again, "frozen.start is the final layout itself" (the ``tool:`` row stays)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-inflate-7 <signoff-inflate-7.rst>`__
     - c4137cf
     - inflate
     - whole sign-off on route-13-rebuilt's partition and today's bench: SIGNOFF PASS, 29 passed, record check 18 of 18 (sign-off's own figures in the WNS and hold columns)
     - 80,115 / 87,720
     - +35.4
     - 0
     - +9.9
     - 0
     - 0
     - die 43,014
   * - `signoff-inflate-eco-3 <signoff-inflate-eco-3.rst>`__
     - 8660ecf
     - inflate-eco
     - whole sign-off: SIGNOFF FAIL, gatesim, size, equiv and record on the missing changed-partition netlist, which the step did not build
     - n/a
     - +35.4
     - 0
     - +9.9
     - 0
     - 0
     - die 43,014
   * - `signoff-inflate-eco-4 <signoff-inflate-eco-3.rst>`__
     - f3406e6
     - inflate-eco
     - the same with the netlist built first: SIGNOFF PASS, 30 passed, record check 19 of 19 (sign-off's own figures in the WNS and hold columns)
     - 80,238 / n/a
     - +35.4
     - 0
     - +9.9
     - 0
     - 0
     - die 43,014

Routes 6 and 7 are in their records only. The run names are ours; each layout run is ``make flow`` at the commit given, with ``LAYOUT_THREADS`` = 8, eco-bench-top-1 is ``make eco-sim-feed_merger``, and timeout-conn-1 is ``make sim-feed_merger`` with the top's synthesis.
The die of the top is the L outline of 424.93 x 1010.88 um with a notch of 189.0 x 757.62 um.

Records
-------

Each run has a record of its own:

* `place-1 <place-1.rst>`__: first placement of both levels
* `grt-trial <grt-trial.rst>`__: global routing of the partition
* `place-2 and place-3 <place-2.rst>`__: the top after the shell's second pass
* `place-4 and place-5 <place-4.rst>`__: reset distribution at the top
* `place-6 <place-6.rst>`__: both levels within the placed target
* `mut-1 <mut-1.rst>`__: mutants of both levels
* `route-0 <route-0.rst>`__: both levels routed
* `route-1 <route-1.rst>`__: chains by clock leaf, the tree's own buffers for the balance
* `route-3 <route-3.rst>`__: the same build on a new machine
* `route-4 <route-4.rst>`__: the AXI4-Lite chain's ports on their own clock
* `mut-2 <mut-2.rst>`__: coverage and mutants of both levels
* `ci-1 <ci-1.rst>`__: continuous integration from a clean clone
* `signoff-inflate-1 <signoff-inflate-1.rst>`__: whole sign-off of the partition
* `signoff-top-1 <signoff-top-1.rst>`__: whole sign-off of the top
* `route-5 <route-5.rst>`__: the reset change at the top
* `mut-3 <mut-3.rst>`__: the top's mutants after the reset change
* `signoff-top-2 <signoff-top-2.rst>`__: whole sign-off of the rebuilt top
* `ir-1 <ir-1.rst>`__: the top's feed points under the bump pads
* `mut-4 <mut-4.rst>`__: the top's mutants with the long_message run
* `signoff-top-3 <signoff-top-3.rst>`__: whole sign-off of the top, third try
* `route-6 <route-6.rst>`__: split supply pins in the abstract, and a buffer on every input that reaches logic
* `ir-2 <ir-2.rst>`__: the IR step on route-6
* `route-7 <route-7.rst>`__: the top filled with decap cells first, built on a new machine
* `signoff-inflate-2 <signoff-inflate-2.rst>`__: whole sign-off of the partition on the new machine
* `signoff-top-4 <signoff-top-4.rst>`__: whole sign-off of the top on route-7, ended by the out-of-memory killer
* `signoff-top-5 <signoff-top-5.rst>`__: whole sign-off of the top on route-7
* `electrical-1 <electrical-1.rst>`__: the top's electrical check after the pending row's removal
* `equiv-1 <equiv-1.rst>`__: the equivalence self-test on the frozen top
* `latency-1 <latency-1.rst>`__: descriptor latency over every verdict and park walk
* `units-1 <units-1.rst>`__: cell count of each unit
* `exc-1 <exc-1.rst>`__: endpoints of each timing exception
* `scan-selftest-1 <scan-selftest-1.rst>`__: the scan inputs' proof on a damaged copy
* `eco-1 <eco-1.rst>`__: the resend-hole ECO on the route-7 partition (eco-2, from a clean build folder, at its end)
* `signoff-top-6 <signoff-top-6.rst>`__: whole sign-off of the top on route-7, signed off
* `signoff-inflate-3 <signoff-inflate-3.rst>`__: whole sign-off of the partition under the outline's goal
* `schedule-1 <schedule-1.rst>`__: measured durations and memory of the whole sign-off runs
* `route-7-rebuilt <route-7-rebuilt.rst>`__: the flow after the fill list and the router's hooks moved, byte for byte as route-7
* `eco-top-1 <eco-top-1.rst>`__: the changed revision's top, its own checks and the hand-off of both revisions
* `latency-2 <latency-2.rst>`__: descriptor latency with a home row for each park record
* `latency-3 <latency-3.rst>`__: descriptor latency with both changes after netlist freeze
* `route-8 <route-8.rst>`__: both levels with the descriptor-latency changes after netlist freeze
* `ci-2 <ci-2.rst>`__: continuous integration from a clean clone, with the latency changes
* `signoff-inflate-4 <signoff-inflate-4.rst>`__: whole sign-off of the partition on route-8, every check passed but the figures' record
* `signoff-inflate-5 <signoff-inflate-5.rst>`__: whole sign-off of the partition on route-8, signed off
* `signoff-top-7 <signoff-top-7.rst>`__: whole sign-off of the top on route-8, signed off
* `signoff-inflate-eco-1 <signoff-inflate-eco-1.rst>`__: whole sign-off of the changed partition on route-8, signed off
* `eco-3 <eco-3.rst>`__: the resend-hole ECO on the route-8 partition, with the enable found where route-8's synthesis forms it
* `eco-bench-top-1 <eco-bench-top-1.rst>`__: the changed top's bench with resend holes marked on both connections of book 0
* `tables-1 <tables-1.rst>`__: cycles from a block's end to the next block's first code in the decode front's unit bench
* `timeout-conn-1 <timeout-conn-1.rst>`__: a park timeout's resync names its record's own connection
* `reset-data-1 <reset-data-1.rst>`__: resets that fall shortly before an edge, split in the register path's bench, and the synchronizers' output registers
* `frame-fixes-1 <frame-fixes-1.rst>`__: RSV1 on control frames and continuations, several control frames inside a message, and 10- and 14-byte headers that hung the ingress
* `route-9 <route-9.rst>`__: both levels with the framing, reset, resync and ingress-budget mends
* `eco-4 <eco-4.rst>`__: the resend-hole ECO on the route-9 partition, each load of active's QN judged by the registers it reaches
* `signoff-inflate-6 <signoff-inflate-6.rst>`__: whole sign-off of the partition on route-9, signed off
* `copy-exit-1 <copy-exit-1.rst>`__: the partition's copy exit measured on today's frame unwrapper
* `signoff-top-8 <signoff-top-8.rst>`__: whole sign-off of the top on route-9, stopped after its gate-level runs failed from the all-ones start
* `route-10 <route-10.rst>`__: the top again, with the partitions' reset asserting with the pin
* `signoff-inflate-eco-2 <signoff-inflate-eco-2.rst>`__: whole sign-off of the changed partition on route-9, signed off
* `top-checks-10 <top-checks-10.rst>`__: the sign-off command's checks on route-10 but routing and DRC, failed at electrical (one pin's slew)
* `route-11 <route-11.rst>`__: the top with buffers allowed on the synchronizers' bypass nets, with its electrical and slack checks (top-elec-11)
* `route-12 <route-12.rst>`__: the top with 5 ps of setup in hand after the routed repair, with its electrical and slack checks (top-elec-12), and why sign-off's slack stayed at -1.9 ps
* `route-13 <route-13.rst>`__: the top's routed repair with a setup uncertainty of its own at the merger's memories, with its own checks, the changed top's checks and its frozen check tried again
* `signoff-top-9 <signoff-top-9.rst>`__: whole sign-off of the top on route-13, every reported check passed but for the stale pending row; stopped before its DRC windows ended
* `tables-2 <tables-2.rst>`__: cycles from a block's end to the next block's first code for long block headers and blocks that code every literal
* `topmut-1 <topmut-1.rst>`__: the four control mutants that survived the top's mutant check, three now caught by the top bench and one proved to change no output
* `signoff-top-10 <signoff-top-10.rst>`__: whole sign-off of the top on route-13, signed off; beside it the changed top's frozen check tried again (eco-frozen-14) and a partial run of its other checks, stopped (eco-top-rest-14)
* `signoff-top-eco-1 <signoff-top-eco-1.rst>`__: whole sign-off of the resend-hole revision's top on route-13, open only on its three ``tool:`` rows; before it the frozen check tried again (eco-frozen-15)
* `tables-3 <tables-3.rst>`__: cycles from a block's end to the first code of a block with the longest header (316 code lengths sent one by one)
* `eco-frozen-16 <eco-frozen-16.rst>`__: the changed top's frozen check tried again with sign-off 1.6d
* `topmut-2 <topmut-2.rst>`__: the top's mutant check on the bench of topmut-1 at both tops (with topmut-eco-2), proofs for four survivors (equiv-mutants-1 and -2), and the changed top's mutant 109 (selftest-top-2, eco-sim-top-2)
* `route-13-rebuilt <route-13-rebuilt.rst>`__: both levels from an empty build folder on a new machine
* `topmut-3 <topmut-3.rst>`__: sign-off's function checks on both levels' benches with the copy-error resets, in both revisions (with infmut-1, topmut-eco-3 and infmut-eco-1), and the top bench's time before and after (benchtime-1)
* `faults-1 <faults-1.rst>`__: the listed one-line faults of the RTL against the benches, and the same script on the benches before (faults-0)
* `eco-frozen-17 <eco-frozen-17.rst>`__: the changed top's frozen check tried again on a new machine
* `signoff-inflate-7 <signoff-inflate-7.rst>`__: whole sign-off of the partition on today's bench and the rebuilt layout, signed off
* `signoff-inflate-eco-3 and -4 <signoff-inflate-eco-3.rst>`__: whole sign-off of the changed partition on today's bench, failed on a netlist that its step did not build, then signed off

Copy width
----------

The copy width ``COPY_BYTES`` was set from the counted cells. Synthesis of the whole partition
(slow corner, RVT only, registers kept) gave 89,759 cells at 32 and 79,487 at 16; the flow's own
synthesis (RVT, LVT and SLVT) gave 78,752 at 16, and the first placement 85,956 at 16 against
about 96,000 at 32 (a trial placement of the same flow). Both widths lie above the 65,000 placed
cells that the plan asks for, and placement only adds cells, so 16 is the legal value nearest
65,000 and is the RTL's default. The width of 16 saves about 10,300 cells, a fifth of the copy
engine and extractor, and not the third that the plan expected: most of the partition is the
decode front (about 35,000 cells: the boundary tables of the decode loop, the 320 code-length
registers and the table builder's walk), which does not scale with the copy width.
