route-7: the top filled with decap cells first, built on a new machine
======================================================================

``make flow`` at commit c72dfdc on a new machine, with an empty build folder, from synthesis at both
levels (the partition about 5 minutes, the top about 10, layout at 8 threads). The only change from
route-6 is the top's fill list: the kit's decap cells, widest first, then its two fillers
(``flow/feed_merger/settings.tcl``, ``fill_masters``). The partition keeps the two fillers. Results:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - Top's instances in the routed DEF
     - 2,379,527 (2,315,955 fillers)
     - 550,563: 214,657 decap cells (168,455 ``DECAPx10``, 12,362 ``DECAPx6``, 7,422
       ``DECAPx4``, 17,492 ``DECAPx2``, 8,926 ``DECAPx1``), 209,146 fillers of both widths,
       25,540 taps, 101,206 cells and 14 macros
   * - Top's database as read from the DEF by OpenROAD (``read_def``, ``write_db``)
     - 633 MB (in signoff-top-3's count)
     - 230 MB
   * - Top's routed cells (no fill, decap or tap), SLVT share
     - 101,206, 8.5%
     - 101,206, 8.5%
   * - Slow setup, fast hold (flow's timing on extracted parasitics)
     - +1.1 ps, +9.0 ps
     - +1.0 ps (``make check-route``), +9.0 ps
   * - Unrouted nets, wiring faults, router markers after the fill (``make check-route``)
     - 0, 0, 0
     - 0, 0, 0 at both levels
   * - Routed netlist against the RTL (``make equiv-layout-feed_merger``)
     - equivalent (42 s)
     - equivalent (48 s)
   * - Floorplan and scan check (``make check-floorplan``)
     - all pass
     - all pass (24 chains, longest 1,282 of 1,500; 304 of 304 ingress buffers in their channels)
   * - Scan shift, four-state reset (``make checks``)
     - 16 and 88 chains, 3 and 14 outputs
     - PASS: 16 and 88 chains; 3 and 14 control outputs known
   * - Flat timing, worst setup and hold over func, shift and capture (``make checks``)
     - +1.1 ps (slow, func), +9.0 ps (fast)
     - +1.0 ps (slow, func), +9.0 ps (fast); slow capture +119.1 ps, slow shift +1,693.7 ps

Two runs of the sign-off command limited to the top's routing, DRC and LVS (``--only``, beside
signoff-inflate-2) were ended by the kernel's out-of-memory killer, their own process at 12.6 and
15.0 GB; they gave no result. The fill's effect on those checks is judged by signoff-top-4.
