route-12: the top with 5 ps of setup in hand after the routed repair
=====================================================================

``make flow`` (8 threads) at commit d6f8ff3, on route-11's build folder. The detailed routing
stage's repair on extracted parasitics now aims at each level's ``routed_setup_margin``: 5 ps at
the top, twice the 2.5 ps by which the sign-off command read route-11's worst path below the flow
(top-elec-11), and 0 in the partition. The partition's settings changed, so it ran again from its
floorplan; its routed DEF, GDS and timing views came out byte for byte as route-9's (same SHA-256),
so its sign-off (signoff-inflate-6) still stands for it. The top ran again from its floorplan.
Then ``make check-route check-floorplan slvt equiv-layout-feed_merger checks`` (5 min) and
``signoff run signoff/feed_merger.toml --only parasitics,electrical,slack,corners -j 8`` (run
top-elec-12, 20 min, alone).

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - route-11
     - route-12
   * - Placed / routed cells
     - 88,050 / 106,018
     - 88,050 / 106,020
   * - Slow setup, fast hold (flow's timing, extracted)
     - +0.6 ps, +7.1 ps
     - +5.9 ps, +7.1 ps
   * - SLVT share, routed
     - 10.8%
     - 10.8%
   * - Unrouted nets, wiring faults, router markers; equivalence
     - 0, 0, 0; EQUIVALENT
     - 0, 0, 0; EQUIVALENT, 35 s
   * - Scan shift, four-state reset (``make checks``)
     - PASS
     - PASS: 16 and 88 chains; 3 and 14 outputs known
   * - Flat timing, func (slow setup, fast hold)
     - +0.8 ps, +7.1 ps
     - +6.3 ps, +7.1 ps; capture +11.1 ps
   * - Sign-off's ``parasitics``, ``electrical``, ``corners``
     - PASS
     - PASS
   * - Sign-off's ``slack``
     - FAIL: setup -1.9 ps, hold +7.0 ps
     - **FAIL, 71 of 72**: setup -1.9 ps at SS in func on 1 of 62,041 endpoints, hold +7.0 ps

The margin did not reach the failing path. It is the same path, from ``u_merger.r2_entry_parts[106]``
to ``addr_in[7]`` of bank 2's state memory, with the same slack to a tenth of a picosecond, because
the flow reads it at +12.5 ps and so never repaired it. Both SPEF files were timed in ``sta`` with
the same netlist, libraries and SDC (a scratch script outside the repository): with the flow's
SPEF the path has +12.5 ps, with the sign-off command's -1.9 ps. In the second reading the
launching register's clock arrives 24.3 ps later (18 buffers and the clock gate of the merger's
second stage, most of them 1 to 3 ps slower), the memory's clock 9.4 ps later, and the data path
takes 0.3 ps more: 14.5 ps less slack, less 0.7 ps of reconvergence credit. Total capacitance and resistance of the clock nets read within 10% in both
files, and via resistance is set alike in both, so the difference lies in how the two
extractions spread a net's resistance and capacitance along it.

Of the endpoints within 30 ps in either reading (187 in both), the sign-off command reads a median
2.8 ps more slack than the flow. The two that read less by over 10 ps are both address pins of
bank 2's state memory (``addr_in[7]`` 14.4 ps, ``addr_in[1]`` 16.0 ps); next come ingress 3's
port registers (5 to 10 ps less), which read +6.6 ps or more in sign-off. Only three memory
endpoints are within 30 ps in the flow. A flat margin of 20 ps would put 166 endpoints under
repair; a setup uncertainty of its own at the memories' clock pins during the repair puts only
those, and is what route-13 tries.
