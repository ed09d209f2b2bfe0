route-10: the top again, with the partitions' reset asserting with the pin
==========================================================================

``make flow`` (8 threads) at commit 1d89407, which rebuilt the top alone, since the partition's
inputs were unchanged from route-9. Then ``make check-route check-floorplan slvt``, ``make
equiv-layout-feed_merger``, ``make checks``, ``make eco-feed_merger checks-eco`` and ``make
handoff``. The RTL change: the partitions' first reset register is cleared by the core
synchronizer's ``clear_n`` (the reset before its output register), after the top's whole sign-off
on route-9 failed its gate-level runs from the all-ones start (signoff-top-8). The stages took
11.6 minutes in all.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - route-9
     - route-10
   * - Synthesized / placed / routed cells
     - 75,479 / 87,485 / 102,961
     - 75,319 / 87,435 / 101,493
   * - Slow setup, fast hold (flow's timing, extracted)
     - +5.6 ps, +7.8 ps
     - +2.2 ps, +7.3 ps
   * - Slow setup after placement, the tree and global routing
     - -21.1, +2.5, +0.4 ps
     - -38.2, -59.5, -20.2 ps
   * - SLVT share, routed
     - 9.1%
     - 9.0%
   * - Unrouted nets, wiring faults, router markers
     - 0, 0, 0
     - 0, 0, 0
   * - Scan chains (longest, of 1,500), scan shift, four-state reset
     - 24 (1,295); 88 chains shift; 14 outputs known
     - 24 (1,295); 88 chains shift; 14 outputs known
   * - Flat timing, func (slow setup, fast hold)
     - +3.1 ps, +7.8 ps
     - +2.2 ps, +7.3 ps; shift +1,942.3 ps, capture +33.8 ps at the slow corner
   * - The same over the changed partition (``make checks-eco``)
     - +2.2 ps, +7.8 ps
     - +2.2 ps, +7.3 ps
   * - Routed netlist against the RTL
     - EQUIVALENT, 50 s
     - EQUIVALENT, 50 s

The floorplan and scan check passed every item (notch 0.3333, widest channel 10.84 um, 304 of 304
ingress buffers in their channels). The flat timing's worst setup path runs from the AXI4-Lite
slave's ``req_address`` into the bridge's ``reg_wdata`` (``axil_clk`` to ``clk``), and the worst
hold path at the fast corner is again a scan path in the merger. The placed and clock-tree stages
missed by more than in route-9, and routing and its repair closed it, so the top's margin at the
slow corner is 2.2 ps. The changed revision's top is again the base top's routed layout byte for
byte (``make top-eco-unchanged``).
