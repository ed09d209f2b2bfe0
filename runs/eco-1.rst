eco-1: the resend-hole ECO on the route-7 partition
===================================================

``make eco-inflate equiv-layout-inflate-eco LAYOUT_THREADS=4 EQC_THREADS=3`` at commit e4fe9ca,
with ``ECO_START`` at the routed partition of the main build (route-7, which the flow rebuilds
from the frozen RTL at commit e9896ab), beside a whole sign-off of the top on the same machine.

The stage added 11 cells (two scan flops and nine gates and buffers) by the ingress registers and
beside the loop's ``active`` register. After routing, hold at the fast corner stood at +9.3 ps on
the new input path from ``s_axis_tvalid`` to ``hole_marked``, under the level's 10 ps margin, so
the repair round ran. Its first try found no room, because the fillers filled the rows; with the
fillers round the new cells taken out first, it added three hold cells. The router left nothing
open and no marker, and no cell of the start moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (route-7)
     - After the ECO
   * - Setup WNS, slow corner
     - +17.9 ps
     - +17.9 ps
   * - Setup WNS, fast corner
     - +199.6 ps
     - +199.6 ps
   * - Hold WNS, slow corner
     - +26.7 ps
     - +26.7 ps
   * - Hold WNS, fast corner
     - +12.5 ps
     - +12.5 ps (+9.3 ps before the repair round)
   * - Placed cells (taps, fillers and macros left out)
     - 89,919
     - 89,933
   * - Cells added, moved, removed
     - 
     - 14, 0, 0 (limits 150 and 1,798 moved)
   * - Fillers taken out, put back
     - 
     - 7,567 and 7,504; 63 gave way to the new cells
   * - Unrouted nets, router markers (``drt::check_drc``)
     - 0, 0
     - 0, 0
   * - Scan chains
     - 16, longest 1,004
     - 16, chains 13 and 14 at 1,005

Run time and peak memory of each step, at 4 threads (3 for the equivalence check):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - ECO stage (``flow/eco.tcl``)
     - 51 s
     - 2.8 GB
   * - Final views (``flow/final.tcl``)
     - 15 s
     - 1.6 GB
   * - Abstract and slow view, typical view, fast view
     - 19 s, 21 s, 23 s
     - 1.4 GB each
   * - Synthesis of the patched RTL, and again with its stages
     - 16 s, 67 s
     - 0.7 GB
   * - Equivalence with the patched RTL
     - 61 s
     - 2.1 GB

Equivalence: **EQUIVALENT (exit 0)**, with ``scan_en`` held at 0 and ``scan_out`` taken off. A
first try, guided by the stages of the base synthesis, gave no answer after 1,351 s (exit 2):
those stages lead to the base RTL, so the target now synthesizes the patched RTL with stages and
checks that its netlist equals the flow's synthesis of it. The same job on the start database,
which lacks the change, gives no answer after 788 s (exit 2), and so does the ECO's netlist with
``hole_enable`` turned from a NOR2 into an OR2 (a hand run of the same job file, 594 s of a 600 s
budget). The check fails on both, as only exit 0 passes, but it names no difference; neither
bad netlist was shown NOT-EQUIVALENT.

Other checks on the ECO's partition: every chain shifts (``make scan-shift-inflate`` with ``DB``
and ``CHAINS`` of ``build/inflate-eco/layout/``, 16 chains in 1,205 cycles), the three control
outputs are known after reset in four states (``make xcheck-inflate`` with ``DB``), and the
partition bench's ``workload_codes`` run passes on the ECO's netlist (cell models, no timing) with
``tuser[1]`` set on every 37th beat of a copy of its vectors, at 0.9984 codes per cycle as on the
patched RTL.

The stage's count of router markers reads the report of ``drt::check_drc``. In a scratch session
on the ECO's database, which saved nothing, a strip of VDD drawn on M2 across ``hole_enable``
gave 11 markers by the same count, as the router's checker reported, so the stage would have
stopped there.

eco-2: the same from a clean build folder. ``make eco-inflate equiv-layout-inflate-eco
LAYOUT_THREADS=4 EQC_THREADS=3`` at commit 3acf3a2 in an empty build folder, so that the flow
first routed the partition from the frozen RTL (about 6 min, detailed routing 76 s and 2.6 GB at
4 threads). Its ``detail_route.def`` is byte for byte that of route-7, and the ECO came out as in
eco-1: 14 cells added, none moved or removed, the same slack, 0 unrouted nets and 0 markers (62 s,
2.8 GB), and EQUIVALENT with the patched RTL (58 s, 2.1 GB), 9 min for the whole command.

Sign-off of the changed partition, in part: ``signoff run signoff/inflate-eco.toml -D
base=FOLDER --only ...``, with ``base`` at the main build's ``build/inflate`` (route-7), at
``-j 1`` and each run under 6.5 GB of address space, because the first try (``-j 3`` with
frozen, placement, macros, grid and routing) was ended by the kernel's out-of-memory killer at
8.7 GB, beside a whole sign-off of the top, after placement, grid and macros had passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - PASS, 6 of 6 (pins, pin order, outline, clock tree with the two new registers excepted,
       placement): cells_added 14, cells_removed 0, cells_resized 0, cells_moved 0,
       nets_rerouted 30
   * - ``placement``
     - PASS, 4 of 4: 89,933 placed cells, 61.5% utilization
   * - ``goals``
     - cells_added (at most 150), cells_moved (at most 1,798) and die_area_um2 (43,014) met;
       the two bench figures failed as not measured, since the bench was left out
   * - ``macros``, ``grid``
     - PASS, 11 of 11 and 7 of 7 (in the first try, and again beside routing)
   * - ``slack``
     - PASS, 36 of 36 (52 min, 4.4 GB): func setup +21.9 ps at SS and hold +12.1 ps at FF, as
       signoff-inflate-2 gave the start; shift setup +2,536 ps at SS, hold +12.1 ps at FF
   * - ``antenna``
     - not applicable (the kit has no antenna rules)
   * - ``routing``
     - not judged: 5 of 6 items passed, and ``rules`` could not run. Under the 6.5 GB limit of
       address space its router session ended with an allocation failure, and a run held to
       6.5 GB of resident memory instead was stopped at 6.6 GB.

No whole run of ``signoff/inflate-eco.toml`` has been made, so bench, gate simulation, the
equivalence and rtl checks, the timing checks but slack, IR, DRC and LVS of the changed
partition are not judged by the sign-off command yet.
