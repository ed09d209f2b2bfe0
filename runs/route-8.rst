route-8: both levels with the descriptor-latency changes after netlist freeze
============================================================================

``make flow`` (8 threads) at commit 3bc814c, the merge of the partition's early end of compressed
messages and the merger core's home-row park records, then ``make check-route``, ``make
check-floorplan slvt``, ``make checks`` and ``make equiv-layout-inflate equiv-layout-feed_merger``
on the result. The partition had been laid out once before at 8554cea with the same RTL and gave
the same figures. The floorplan, scripts and settings are route-7's. Each layout stage of the top
took 1 to 4 minutes (the clock tree stage 231 s) and at most 4.2 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - route-8
   * - Partition: synthesized / placed / routed cells
     - 78,752 / 86,947 / 89,919
     - 79,597 / 86,073 / 88,981
   * - Top: synthesized / placed / routed cells
     - 73,699 / 85,510 / 101,206
     - 75,289 / 88,175 / 103,658
   * - Block: placed / routed cells (four partitions and the top)
     - 433,298 / 460,882
     - 432,467 / 459,582
   * - Partition: slow setup, fast hold (flow's timing, extracted)
     - +17.9 ps, +12.5 ps
     - +38.2 ps, +12.3 ps
   * - Top: slow setup, fast hold
     - +1.0 ps, +9.0 ps
     - +2.6 ps, +7.2 ps
   * - SLVT share, routed (partition, top)
     - 8.3%, 8.5%
     - 11.6%, 9.3%
   * - Unrouted nets, wiring faults, router markers
     - 0, 0, 0 at both levels
     - 0, 0, 0 at both levels
   * - Scan chains (longest, of 1,500)
     - 16 (1,004) and 24 (1,282)
     - 16 (1,004) and 24 (1,294), 16,060 and 29,848 scan flops
   * - Scan shift, four-state reset (``make checks``)
     - 16 and 88 chains, 3 and 14 outputs
     - PASS: 16 and 88 chains; 3 and 14 control outputs known
   * - Flat timing, func (slow setup, fast hold)
     - +1.0 ps, +9.0 ps
     - +2.6 ps, +7.2 ps; shift +1,812.7 ps, capture +143.7 ps at the slow corner
   * - Routed netlists against the RTL
     - equivalent
     - EQUIVALENT, 51 s (partition) and 45 s (top)

The floorplan and scan check passed every item (utilization 60.3% at the floorplan, notch 0.3333,
widest channel 10.84 um, 304 of 304 ingress buffers in their channels, free room round the decode
loop 45.0% against 53.2% in route-7). The top's worst hold, +7.2 ps at the fast corner, is 1.8 ps
below route-7's and inside the 10 ps that the flow's repair aims at.

The resend-hole ECO on this partition (``make eco-inflate``, after the decode enable gate was found
by its structure, commit 76fcf42) added 11 cells and moved none, with no repair round, but its
result is wrong. Its routed netlist against the patched RTL came out INCONCLUSIVE (exit 2, 1,384 s),
where eco-1 had proved the same change on route-7's partition in 58 s. The gate-level bench then
showed the fault (``signoff run signoff/inflate-eco.toml --only lock,design,bench,gatesim -j 3``):
the bench passed on the patched RTL (15 of 15) and every run passed on the patched synthesized
netlist, but both marked runs failed on the ECO's netlist from every start::

    fail final/test=holes,vector_dir=vectors: fails from seed1, seed2, seed3, ones: BENCH FAIL
      CODES rose from 786 to 802 between reads in cycles 1779 and 1795, in a resend-hole stop
      from cycle 1767

Synthesis of the changed partition takes ``active``'s QN straight into two OR3 gates
(``_111280_`` and ``remap13359``) as well as into the inverter in front of the AND3 that the ECO
stops, so part of the decode enable bypasses the stop. The ECO stage now refuses such a netlist
(commit b3866fd)::

    eco: active's QN also feeds _111280_ (OR3x1_ASAP7_75t_SL), remap13359 (OR3x2_ASAP7_75t_SL),
    so the decode enable is not formed by the AND3 alone

so the resend-hole revision has no layout on route-8 until the ECO gates every part of the enable.

Not run on route-8: the sign-off command's whole run at either level.
