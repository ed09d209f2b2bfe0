route-6: split supply pins in the abstract, and a buffer on every input that reaches logic
==========================================================================================

``make flow`` at commit 3297e01 in a clean checkout beside the project, with a build folder of its
own, from synthesis. Two changes: the partition's abstract gives its M6 supply pins as pieces of
10.8 um (``scripts/split_supply_pins.py``, after ir-1), and detailed placement puts a buffer on each
input other than the clocks that still reaches logic after port buffering (after signoff-top-3's
electrical miss). Results:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - Partition's DEF, GDS and timing views
     - route-3
     - byte for byte the same as route-3's
   * - Top's grid (supply wires and vias of the grid stage)
     - 
     - the same, by checksum of the DEF's special nets
   * - Top's routed cells
     - 101,472
     - 101,206
   * - Slow setup, fast hold (flow's timing on extracted parasitics)
     - +0.5 ps, +7.4 ps
     - +1.1 ps, +9.0 ps
   * - Unrouted nets, wiring faults, router markers (``make check-route``)
     - 0, 0, 0
     - 0, 0, 0
   * - Routed netlist against the RTL (``make equiv-layout-feed_merger``)
     - equivalent
     - equivalent (42 s)
   * - Floorplan and scan check, SLVT share
     - all pass, 12.0%
     - all pass (24 chains, longest 1,282; 304 of 304 ingress buffers in their channels), 8.5%
   * - Scan shift, four-state reset (``make checks``)
     - 16 and 88 chains, 3 and 14 outputs
     - 16 and 88 chains, 3 and 14 outputs
   * - Flat timing, worst setup and hold over func, shift and capture
     - +0.7 ps (slow, func), +7.4 ps (fast)
     - +1.1 ps (slow, func), +9.0 ps (fast)

Port buffering gave ``axil_rst_n`` its buffer (``axil_rst_n_input``) and no other input. The
project's ``build/`` still holds route-5, on which signoff-top-3 ran; route-6 has had no sign-off
run of its own yet.
