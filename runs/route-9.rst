route-9: both levels with the framing, reset, resync and ingress-budget mends
=============================================================================

``make flow`` (8 threads) at commit 056ab5f on an empty build folder, then ``make check-route
check-floorplan slvt``, ``make checks`` and ``make equiv-layout-inflate equiv-layout-feed_merger``
on the result. The RTL carries the frame unwrapper's mends (run frame-fixes-1), the descriptor's
own tid (timeout-conn-1) and the synchronizers' output registers (reset-data-1), and the
partition's ``s_axis_*`` budgets are derived from the top's ingress slice (170 ps in, 340 ps out,
where both were 370). The floorplan, scripts and settings are route-8's. The whole flow took 4.4
minutes of stage time for the partition and 7.7 for the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - route-9
   * - Partition: synthesized / placed / routed cells
     - 79,597 / 86,073 / 88,981
     - 80,125 / 87,720 / 90,433
   * - Top: synthesized / placed / routed cells
     - 75,289 / 88,175 / 103,658
     - 75,479 / 87,485 / 102,961
   * - Block: placed / routed cells (four partitions and the top)
     - 432,467 / 459,582
     - 438,365 / 464,693
   * - Partition: slow setup, fast hold (flow's timing, extracted)
     - +38.2 ps, +12.3 ps
     - +22.8 ps, +10.3 ps
   * - Top: slow setup, fast hold
     - +2.6 ps, +7.2 ps
     - +5.6 ps, +7.8 ps
   * - SLVT share, routed (partition, top)
     - 11.6%, 9.3%
     - 8.9%, 9.1%
   * - Unrouted nets, wiring faults, router markers
     - 0, 0, 0 at both levels
     - 0, 0, 0 at both levels
   * - Scan chains (longest, of 1,500)
     - 16 (1,004) and 24 (1,294)
     - 16 (1,007) and 24 (1,295), 16,101 and 29,861 scan flops
   * - Scan shift, four-state reset (``make checks``)
     - PASS: 16 and 88 chains; 3 and 14 control outputs known
     - PASS: 16 and 88 chains; 3 and 14 control outputs known
   * - Flat timing, func (slow setup, fast hold)
     - +2.6 ps, +7.2 ps
     - +3.1 ps, +7.8 ps; shift +2,009.0 ps, capture +86.5 ps at the slow corner
   * - Routed netlists against the RTL
     - EQUIVALENT, 51 s and 45 s
     - EQUIVALENT, 55 s (partition) and 50 s (top)

The floorplan and scan check passed every item (utilization 60.3% at the floorplan, notch 0.3333,
widest channel 10.84 um, 304 of 304 ingress buffers in their channels, free room round the decode
loop 46.2%). The flat timing's worst setup path runs from ``s_axis_in2_tkeep[1]`` into the ingress
slice's register, a path of the top's own port budget, and the worst hold path is a scan shift
path between two flops of the merger. The partition's worst setup path lies in the field
extractor (``u_extract.id_bcd`` to ``u_extract.last_partial``).

The top's slow setup after detailed placement was -21.1 ps (37 ps in all), +2.5 ps after the tree
and +0.4 ps after global routing; detailed routing ended at +5.6 ps, as route-8 also gained there.

Not run here: the sign-off command (signoff-inflate-6 and signoff-top-8 run on this layout).
