route-11: the top with buffers allowed on the reset synchronizers' bypass nets
==============================================================================

``make flow`` (8 threads) at commit 6a94098 in a second checkout with a copy of route-10's build
folder, which rebuilt the top from its floorplan (the partition and the top's synthesis were
reused, their inputs unchanged). The only change: the flow keeps the synchronizers' bypass gates
dont_touch but no longer their output nets, so that repair can buffer a net whose gate the placer
put far from its load (top-checks-10). Then ``make check-route check-floorplan slvt
equiv-layout-feed_merger checks`` there, and ``signoff run signoff/feed_merger.toml --only
parasitics,electrical,slack,corners -j 4`` (run top-elec-11, 30 min, beside top-checks-10).

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - route-10
     - route-11
   * - Placed / routed cells
     - 87,435 / 101,493
     - 88,050 / 106,018
   * - Slow setup, fast hold (flow's timing, extracted)
     - +2.2 ps, +7.3 ps
     - +0.6 ps, +7.1 ps
   * - SLVT share, routed
     - 9.0%
     - 10.8%
   * - Unrouted nets, wiring faults, router markers; scan chains; equivalence
     - 0, 0, 0; 24 (1,295); EQUIVALENT
     - 0, 0, 0; 24 (1,295); EQUIVALENT, 40 s
   * - Scan shift, four-state reset (``make checks``)
     - PASS
     - PASS: 16 and 88 chains; 3 and 14 outputs known
   * - Flat timing, func (slow setup, fast hold)
     - +2.2 ps, +7.3 ps
     - +0.8 ps, +7.1 ps; capture +11.1 ps
   * - Sign-off's ``electrical``
     - FAIL, 16 of 19 (one pin at 0.389 ns of slew)
     - PASS, 19 of 19
   * - Sign-off's ``slack``
     - PASS, setup +2.7 ps, hold +7.2 ps
     - **FAIL, 71 of 72**: setup -1.9 ps at SS in func on one of 62,041 endpoints, hold +7.0 ps

The failing path runs from ``u_merger.r2_entry_parts[106]`` to the address pin ``addr_in[7]`` of
the state memory of bank 2. The flow's own timing read +0.6 ps there, so the flow's margin did not
cover the 2.5 ps by which sign-off reads this top slower. Route-11's top is therefore not
signed off either; it is the layout that ``make flow`` builds from this commit. Its slack is to be
closed on the routed database by a scripted repair stage, or by more setup margin in the flow,
before the top's whole run. ``make eco-feed_merger checks-eco`` and ``make handoff`` were not run
on route-11.
