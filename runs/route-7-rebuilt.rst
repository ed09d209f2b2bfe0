route-7-rebuilt: the flow after the fill list and the router's hooks moved
==========================================================================

``make flow LAYOUT_THREADS=8`` at commit ca0e59c, on the build of route-7. Two changes of the
flow's scripts made every layout stage of both levels run again: each level's fill list is now
``flow/LEVEL/fill.tcl``, an input of detailed routing alone (commit e9896ab), and the six
commands of the router's own that the stages call are now reached through the project's names in
``tools/layout_hooks.tcl`` (commits f20f15a and ca0e59c). Neither should change the layout.

The partition's and the top's routed DEF, GDS and netlist, and the partition's LEF and three
timing views, came out byte for byte as route-7's (``sha256sum -c`` on the ten files, all OK).
``make check-route`` then gave the route-7 figures: the top with 0 unrouted nets, 0 wiring faults
and 0 router markers, slow setup +1.0 ps, fast hold +9.0 ps. The whole sign-off runs of route-7
(signoff-inflate-3 and signoff-top-6) therefore stand for the layout that the flow builds now.
Detailed routing took 120 s (partition) and 121 s (top's), global routing 59 s and 56 s.
