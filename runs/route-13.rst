route-13: the top's routed repair with a setup uncertainty of its own at the merger's memories
=============================================================================================

``make flow`` (8 threads) at commit 251b544, on route-12's build folder. During the repair on
extracted parasitics after detailed routing, the top times the clock pins of its ten merger
memories with 45 ps of setup uncertainty (the SDC's 25 ps and 20 ps more) and sets them back to
the SDC's after it, since the sign-off command's extraction read the paths into bank 2's state
memory 14 to 16 ps slower than the flow's own (route-12). The partition's settings gained an
empty value of the same setting, so it ran again from its floorplan and again came out byte for
byte as route-9 (its routed DEF has the same SHA-256). The top ran again from its floorplan in
10 min.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - route-12
     - route-13
   * - Placed / routed cells
     - 88,050 / 106,020
     - 88,050 / 106,022
   * - Slow setup, fast hold (flow's timing, extracted)
     - +5.9 ps, +7.1 ps
     - +5.9 ps, +7.1 ps
   * - SLVT share, routed
     - 10.8%
     - 10.8%
   * - Unrouted nets, wiring faults, router markers
     - 0, 0, 0
     - 0, 0, 0
   * - The path from ``u_merger.r2_entry_parts[106]`` to bank 2's state memory ``addr_in[7]``,
       timed in ``sta`` on the flow's SPEF
     - +12.5 ps
     - +40.8 ps

The routed repair met its aim in two rounds: the flow's worst setup slack under the raised
uncertainty was +6.0 ps, with no hold miss.

Own checks, from 03:55 on, beside signoff-top-9 (each with the out-of-memory killer's first
choice): ``make check-route check-floorplan slvt equiv-layout-feed_merger checks`` (7 min) passed:
0 unrouted nets, wiring faults and router markers at both levels; every floorplan, scan and SLVT
item (10.8% SLVT at the top, routed); the routed top EQUIVALENT to the RTL (54 s); all 16 and 88
chains shift; 3 and 14 control outputs known after reset; flat timing, func, +5.2 ps at slow
(worst: ``s_axis_in2_tdata[9]``) and +7.1 ps of hold at fast, capture +11.1 ps.

The changed revision, the same layout over the ECO partition of eco-4: ``make eco-feed_merger
eco-designs`` (3 min) wrote its top, byte for byte the base top's routed layout (``make
top-eco-unchanged``); ``make handoff`` wrote the views of both levels of both revisions (4 min);
``make checks-eco`` (4 min) passed: all 16 and 88 chains shift, 3 and 14 outputs known, flat timing
func +6.3 ps at slow and +7.1 ps of hold at fast, capture +11.1 ps (the port budgets count from the
mean clock arrival of all registers, the partitions' included, so the worst port path moves with
the partition).

``signoff run signoff/feed_merger-eco.toml --only frozen -j 2`` (run eco-frozen-13, 50 s): the
frozen check still refuses its start, "frozen.start is the final layout itself", under version
1.6d, so the changed top's three ``tool:`` rows stay.

``signoff run signoff/feed_merger-eco.toml --only parasitics,electrical,slack,corners`` (run
eco-top-elec-13), beside signoff-top-9's later checks: a first try at 4 jobs was ended by the
out-of-memory killer in its timing sessions (it had that killer's first choice, so the whole run
went on); a second at 2 jobs (51 min) passed all four checks: ``slack`` 72 of 72, setup +2.1 ps
at SS, hold +7.0 ps at FF, and ``electrical`` 19 of 19 (SIGNOFF PARTIAL, since the other checks
were left out).
