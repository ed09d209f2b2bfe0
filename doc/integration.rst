Chip integration
================

The feed merger reaches the chip as one hard block, ``feed_merger``, in ASAP7 at 1.175 GHz. Its
outline is an L in a box of 424.926 by 1010.88 um, and the notch of 189.0 by 757.62 um at the
north-east corner is left to the offload engine's reassembly buffer. Ingress comes in on the
notch's two inner edges, and everything else (egress, AXI4-Lite, clocks, resets and scan) on the
west edge. Inside are four placed copies of the ``inflate`` partition, one per connection, and the
merger's own logic and memories in the south-west elbow. The design is described in
:doc:`specification` and every port and register in :doc:`interface`.

Each figure below names the run that produced it, and ``runs/README.rst`` gives every run's commit
and record. Positions are in um from the south-west corner of the level's die.

Status
------

The partition is **signed off** in both revisions on route-9 (signoff-inflate-6, and
signoff-inflate-eco-2 for the resend-hole revision's partition, built by its ECO), and the base
revision's top on route-13 (signoff-top-10). The resend-hole revision's top has the base top's
layout byte for byte; its whole run (signoff-top-eco-1) passed every check but its ``frozen``
check and two goals, which stay open as ``tool:`` rows in ``signoff/pending``, so that revision is
not signed off and needs the neighbor's approval besides. The README's Status lists every open
item. The views below come from route-9's partition and route-13's top (``make handoff``).

Delivered views
---------------

``make handoff`` builds the views of both levels of both revisions from the routed layouts and
gathers them in ``build/handoff/REVISION/LEVEL/``, where REVISION is ``base`` or ``resend-hole``
and LEVEL is ``feed_merger`` or ``inflate`` (``mk/handoff.mk``). The chip places the top. The
partition's views come along because the top's layout and timing views are built on them, and a
flat analysis of the chip needs them under each of the four copies. The file names are the same
in both revisions, since the cell names inside them must be.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Merged layout with the kit's cells and, at the top, the partition's layout of the same
       revision. The fakerams are empty cells, because the kit gives them as a LEF outline and
       pins only.
   * - ``LEVEL.lef``
     - Abstract with the outline, the pins and every layer the level uses blocked. The
       partition's M6 supply pins are cut into pieces of 10.8 um (one M7 pitch).
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - One timing view a corner (slow is SS, 0.63 V, 100 C), each written in a session of its
       own from the routed level on extracted parasitics, with the SDC's driving cells left out.
       The top's views are written over the partition's views of the same revision.
   * - ``LEVEL.v``
     - Routed netlist.
   * - ``LEVEL.spef``
     - Parasitics extracted from the routed wires.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - Constraints of each mode, written on the built clock tree in a session of their own
       (``flow/sdc.tcl``), so that the mean clock arrival of the port budgets is a number.
   * - ``SHA256SUMS``
     - Checksums of the files above.

The resend-hole revision's top is the base top's routed layout unchanged, over the changed
partition (``make eco-feed_merger``). Its GDS is merged again and its timing views are written
again, because both include the partition.

No run in ``runs/README.rst`` records ``make handoff`` itself. The make rule checks only that each
view is written.

Revisions
---------

Two revisions of the block will ship, because the resend-hole change after netlist freeze waits for
the approval of the neighbouring offload engine, whose next stepping marks resend holes on ingress
``tuser[1]``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``s_axis_in<k>_tuser[1]``
     - Build and views
     - Approval
   * - Base
     - Carried to each partition's pin and ignored there, so the netlist lists it as an unread
       input.
     - The layouts that ``make flow`` builds, in ``build/handoff/base/``.
     - None beyond this hand-off.
   * - Resend-hole
     - Decode stops at the next code boundary after an accepted marked beat, and resumes with its
       window and tables intact once an unmarked beat is offered. ``tready`` never waits on the
       stop.
     - An ECO on the routed partition (``make eco-inflate``) under the base top's layout
       (``make eco-feed_merger``), in ``build/handoff/resend-hole/``.
     - The offload engine's. The change relies on exactly one marked beat per hole and never two
       marked beats in a row.

The ECO adds 18 cells to each partition, two of them flops and seven of them hold buffers, and
moves none (run eco-4), within the limits of at most 150 cells added and 2% of cells moved. The floorplan, pins, macros and clock tree
are frozen for it, and the new flops join existing clock leaves and scan chains. Both revisions
therefore have the same outline, pins, port budgets, power hookup and chain count. The changed
partition's routed netlist was proved equivalent to the changed RTL (eco-4 on route-9), and the
change's bench runs and mutants pass (eco-bench-1, eco-mut-1 and, with marks on both connections
of a book at the top, eco-bench-top-1 in :doc:`verification`). The changed partition passed its
whole sign-off (signoff-inflate-eco-2); the changed top's whole run is open only on its three
``tool:`` rows (signoff-top-eco-1).

Outline and partitions
----------------------

.. list-table:: As built (route-7)
   :header-rows: 1

   * - Item
     - Lower-left corner
     - Size
   * - Bounding box
     - (0, 0)
     - 424.926 x 1010.88
   * - Notch, left to the offload engine
     - (235.926, 253.26)
     - 189.0 x 757.62
   * - Merger region, the south-west elbow
     - (0, 0)
     - 235.926 x 253.26
   * - ``u_inflate0``, at the arm's tip
     - (46.926, 768.432)
     - 178.20 x 241.38, R0
   * - ``u_inflate1``
     - (46.926, 516.240)
     - 178.20 x 241.38, R0
   * - ``u_inflate2``
     - (46.926, 264.096)
     - 178.20 x 241.38, R0
   * - ``u_inflate3``, in the south arm
     - (235.926, 1.104)
     - 178.20 x 241.38, R0

Channels of 10.8 um run along both inner edges of the notch and east of ``u_inflate3``, and the
top's ingress port buffers stand in them beside each partition's ingress pins (304 of 304 in
route-7). The sign-off command
records ``die_area_um2`` as the bounding box, 429,549 um2 in signoff-top-5. The L itself is
286,359 um2.

Pins
----

.. list-table:: Pins of ``feed_merger`` (route-7)
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Pin centres
     - Order
   * - ``s_axis_in0_*``
     - 77
     - Notch's west edge
     - M4
     - x 235.788, y 961.836 to 1004.700
     - South to north: ``tlast``, ``tready``, ``tvalid``, ``tdata[63]`` down to ``tdata[0]``,
       ``tkeep[7]`` down to ``tkeep[0]``, ``tuser[1]``, ``tuser[0]``
   * - ``s_axis_in1_*``
     - 77
     - Notch's west edge
     - M4
     - x 235.788, y 709.644 to 752.508
     - As ``s_axis_in0_*``
   * - ``s_axis_in2_*``
     - 77
     - Notch's west edge
     - M4
     - x 235.788, y 457.500 to 500.364
     - As ``s_axis_in0_*``
   * - ``s_axis_in3_*``
     - 77
     - Notch's south edge
     - M5
     - y 253.122, x 374.460 to 422.508
     - West to east, in the same order
   * - ``m_axis_dma_*``
     - 582
     - West
     - M4
     - y 178.956 to 249.228
     - As placed (LEF)
   * - ``s_axil_*``
     - 114
     - West
     - M4
     - y 253.356 to 293.196
     - As placed (LEF)
   * - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``
     - 4
     - West
     - M4
     - y 267.564, 267.660, 267.468 and 286.284
     - Among the ``s_axil_*`` pins
   * - ``scan_in``, ``scan_out`` (88 each), ``scan_en``, ``test_mode``
     - 178
     - West
     - M4
     - y 297.324 to 453.228, with ``scan_en`` at 300.396 and ``test_mode`` at 344.460
     - As placed (LEF)
   * - ``VDD``, ``VSS``
     - 21 straps each
     - Over the die, north to south
     - M9
     - ``VDD`` at x = 9.28 + 20k and ``VSS`` at x = 6.08 + 20k (k = 0 to 20), 1.6 um wide
     -

The notch is outside the die, so each notch pin ends two M4 pitches (0.096 um) inside the edge and
sits on a track of its layer. Each ingress group faces its partition's own ingress pins across the
10.8 um channel.

.. list-table:: Pins of ``inflate`` in its own outline of 178.20 x 241.38 um (route-7)
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Pin centres
   * - ``s_axis_*``
     - 77
     - East
     - M4
     - y 192.780 to 235.980 (80 to 98% of the core height)
   * - ``link_*``
     - 281
     - West
     - M4
     - y 39.372 to 109.452
   * - ``clk``, ``rst_n``
     - 2
     - West
     - M4
     - y 149.580 and 168.684
   * - ``csr_req_*``, ``csr_rsp_*``
     - 83
     - West
     - M4
     - y 173.580 to 211.980
   * - ``scan_in``, ``scan_out`` (16 each), ``scan_en``, ``test_mode``
     - 34
     - West
     - M4
     - y 216.876 to 235.212
   * - ``VDD``, ``VSS``
     - 45 straps each
     - Whole die, west to east
     - M6
     - 0.288 um wide at a pitch of 5.4 um, in pieces of 10.8 um in the LEF

The partition's signal pins stand in the order that the pin placer chose, which the LEF gives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func
     - Period in shift and capture
     - Source
     - Registers
   * - ``clk``
     - ``clk``, west edge
     - 851 ps (1.175 GHz)
     - 5,000 ps
     - The chip's clock generator
     - Every register of the top except the AXI4-Lite slave's, and each partition's ``clk`` pin
   * - ``axil_clk``
     - ``axil_clk``, west edge
     - 1,702 ps, high for the first 851 ps
     - 5,000 ps
     - Divided by two from ``clk`` by the chip's clock generator
     - The AXI4-Lite slave
   * - Scan clock
     - None of its own
     -
     - 5,000 ps (200 MHz)
     - The tester, on both ``clk`` and ``axil_clk``
     - All

The two functional clocks are related clocks of fixed phase. Every rising edge of ``axil_clk``
must coincide with a rising edge of ``clk`` at our pins, because the constraints set no clock group
and the register bridge is timed in both directions between them. Inside the block we put buffers
at the root of ``axil_clk`` until its registers' mean clock arrival is within 8 ps of that of
``clk`` at the slow corner. Uncertainty is 25 ps for setup and 8 ps for hold, and every cell and net
is derated by 5% early and late (the fakerams by 10%).

In shift mode ``axil_clk`` must pulse with ``clk``, since chain 87 holds the AXI4-Lite flops and
shifts at the same rate as the others.

Port budgets
------------

Each budget is the part of the cycle left to the chip. An input delay of 340 ps lets the chip's
logic and wires take up to 340 ps after the clock edge, and an output delay of 425 ps leaves the
chip 425 ps of the cycle from the block's output pin to its own register. Budgets count from the
mean clock arrival at the block's registers, not from the clock pin. Every port has a minimum delay
of 0, every input (the clocks included) is driven by ``BUFx4_ASAP7_75t_R``, and every output sees a
load of 5 fF.

.. list-table:: Budgets of the top in func mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_in*`` (ingress from the offload engine)
     - ``clk``
     - 340 ps
     - 340 ps (``tready``)
   * - ``m_axis_dma_*`` (egress to the host DMA)
     - ``clk``
     - 425 ps (``tready``)
     - 425 ps
   * - ``s_axil_*``
     - ``axil_clk``
     - 765 ps
     - 765 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[86:0]``, ``scan_out[86:0]``
     - ``clk``
     - 340 ps
     - 340 ps
   * - ``scan_in[87]``, ``scan_out[87]``
     - ``axil_clk``
     - 340 ps
     - 340 ps
   * - ``rst_n``, ``axil_rst_n``
     - none
     - At most 851 ps from the pin to the synchronizers, with no hold check
     -

In shift and capture every port takes 40% of the 5.0 ns period (2,000 ps). In func and capture the
scan inputs and outputs are false paths, since ``scan_en`` is held at 0, so the chip must not use
``scan_out`` outside shift. Sign-off holds ``scan_en`` and ``test_mode`` constant in every mode, and
only the layout times the paths from them, at five ``clk`` cycles (4,255 ps). The chip's test
controller must therefore change either pin at least that long before the next ``clk`` edge, as
one period of the tester's 5.0 ns clock gives.

The partition's budgets follow from the top's and from where the top puts its register stages
(:doc:`constraints`). They matter to the chip only in a flat analysis. Our flat timing of the top
with the partitions' netlists meets in every mode and corner, with a worst setup slack of +5.2 ps
(slow, func) and a worst hold slack of +7.1 ps (fast) in route-13 (:doc:`checks`).

.. list-table:: Budgets of the partition in func mode
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``s_axis_*`` (from and to the top's ingress slice)
     - 170 ps
     - 340 ps
   * - ``link_*``, ``csr_rsp_*``
     - 510 ps
     - 510 ps
   * - ``csr_req_*``
     - 340 ps
     -
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 340 ps
     - 340 ps

.. list-table:: Worst slack in the sign-off command's own timing
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS
     - Hold at FF
     - Run
   * - ``feed_merger``
     - func
     - +15.6 ps
     - +8.7 ps
     - signoff-top-5
   * - ``feed_merger``
     - shift
     - +1,784.1 ps
     - +8.7 ps
     - signoff-top-5
   * - ``feed_merger``
     - capture
     - +123.4 ps
     - +8.7 ps
     - signoff-top-5
   * - ``inflate``
     - func
     - +21.9 ps
     - +12.1 ps
     - signoff-inflate-2
   * - ``inflate``
     - shift
     - +2,551 ps
     -
     - signoff-inflate-1

Resets
------

Both resets are active low and asserted asynchronously at the pin. The logic takes each through a
two-stage synchronizer and an output register of its clock, so a reset reaches the logic at the
second edge after the pin falls and is released at the fourth edge after it rises (the partitions
and ingress slices enter reset with the pin and leave it three edges later). They are
independent of each other, so either may be asserted alone and no order is required between them.
From the second ``axil_clk`` edge of either reset until release the AXI4-Lite slave holds
``awready``, ``wready`` and ``arready`` low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time at the pin
     - Released on
     - Clears
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles (3.4 ns)
     - ``clk``, and on ``axil_clk`` for the AXI4-Lite slave
     - The partitions, the message links and credits, the sequencer, the park buffers' control,
       the egress and the register bridge. Ingress ``tready`` and egress ``tvalid`` are low.
     - Each partition leaves reset three ``clk`` cycles after the core and discards ingress
       (``tready`` high) until a beat with ``tuser[0]``. The sequencer writes every slot FREE over
       256 cycles and takes no trailer meanwhile, so the host driver must insert its names again.
       The slave answers SLVERR to a transfer that the reset cut.
   * - ``axil_rst_n``
     - 2 ``axil_clk`` cycles (3.4 ns)
     - ``axil_clk``
     - The AXI4-Lite slave and its request and response registers.
     - A partition's response to a request that the reset cut is dropped by its tag.

In test mode (``test_mode`` at 1) each synchronizer passes its pin straight through, so the tester
drives the flops' resets from ``rst_n`` and ``axil_rst_n`` directly, and the logic leaves reset
three ``clk`` cycles sooner than in mission mode. The tester must hold both resets released while it
shifts, as the shift mode's constraints assume. A change of ``test_mode`` switches each synchronized
reset between the pin and the output register, and may pulse it low for a moment, so mission mode
starts with a reset after test mode.

Power
-----

The block has no ring. Its supply pins are the M9 straps of the top's grid, and the chip's bumps
land on them. The straps run north to south over the whole height of each arm and end within about
1 um of the outline's north and south edges (at y 252.26 under the notch), so a chip grid that
continues them meets them there on the same 20 um pitch.

.. list-table:: Grid of both levels
   :header-rows: 1

   * - Layer
     - Level
     - Straps
     - Joins
   * - M1, M2
     - both
     - Rails of 0.018 um on every row
     - The cells
   * - M5
     - both (at the top in the merger, bay and channels)
     - 0.12 um at a pitch of 5.4 um
     - The fakerams' M4 rails
   * - M6
     - both (at the top in the merger, bay and channels)
     - 0.288 um at a pitch of 5.4 um
     - The partition's supply pins
   * - M7
     - top, over the whole die
     - 0.544 um at a pitch of 10.8 um
     - The partitions' M6 pins, through stacked vias
   * - M8, M9
     - top
     - 1.6 um at a pitch of 20 um a net, half the bump pitch
     - The bumps, on M9

The bumps stand on a 40 um square grid with VDD and VSS alternating like a checkerboard, 93 VDD and
92 VSS over the L. Each sits on the nearest crossing of its net's M8 and M9 straps, and its 16 um
pad lands on that M9 strap. Sign-off feeds the top's grid only along the strap under each pad, at
the points listed in ``signoff/feed_merger_bumps.toml`` (828 VDD and 826 VSS points in
signoff-top-5). The top's IR figure holds for bumps at those places.

The specification allows a static drop of 3% per rail, which we split into 1.0% inside a partition
and 2.0% in the top's grid. The partition is judged at its M6 pins with ideal supplies, and the top
at its bumps with each partition as a load of its own run's power. The two drops add, because a
partition's grid hangs from the top's M7 straps, so their sum bounds the drop at a partition's worst
cell. The drop in the package and the bumps themselves is outside both figures.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``inflate``
     - 1.0%
     - 0.469% (3.28 mV)
     - 0.438% (3.07 mV)
     - signoff-inflate-2 (the same as signoff-inflate-1)
   * - ``feed_merger``
     - 2.0%
     - 1.54% (10.8 mV)
     - 1.61% (11.3 mV)
     - signoff-top-5
   * - Sum
     - 3%
     - 2.01%
     - 2.05%
     -

The block takes 458.09 mW at TT (signoff-top-5), with each partition counted at the 92.02 mW of its
own run (``workload_codes``, 54.9 mW of it in the macros, signoff-inflate-1).

Scan and test modes
-------------------

Every flop is a scan flop except the reset synchronizers' stages and the twelve registers that
carry the core reset to the partitions. Chains are stitched by location and hold at most 1,500
flops. The scan flop has only an inverted output, so every flop inverts, and ``scan_out`` follows
``scan_in`` after L cycles on a chain of L flops, inverted when L is odd.

.. list-table:: Chains of the top (route-9 partition, route-13 top)
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Flops a chain
   * - 0 to 63
     - The partitions', partition k on chains 16k to 16k+15
     - ``clk``
     - 1,006 or 1,007 (eleven chains of 1,006 and five of 1,007 in each partition)
   * - 64 to 86
     - The top's own
     - ``clk``
     - 1,294 or 1,295
   * - 87
     - The AXI4-Lite slave's
     - ``axil_clk``
     - 95

The top's own chains hold 29,861 flops. The longest chain (1,295 flops) shifts in 6.48 us at
200 MHz. Our scan shift check shifted every chain of route-9's partition and route-13's top, 16 in
the partition and 88 at the top (:doc:`checks`).

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Signed off at
   * - ``func``
     - 0
     - 0
     - 851 and 1,702 ps
     - both levels
   * - ``shift``
     - 1
     - 1
     - 5.0 ns, resets held released
     - both levels
   * - ``capture``
     - 0
     - 1
     - 5.0 ns, stuck-at capture
     - the top (the partition has nothing that ``test_mode`` reaches)

``test_mode`` also opens every clock gate through its test enable. The constraints have a fourth
mode, ``flow``, which only the layout reads.

Estimates
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
     - Note
   * - Every slack through a macro (history banks, symbol tables, the merger's tag, state and
       park tables)
     - The fakerams' timing views, which exist for the typical corner only
     - Derated by 10% early and late, against 5% for cells and nets, so each such slack is an
       estimate.
   * - Power of the macros, and with it the block's power and both IR figures
     - The specification's macro powers (2.5, 1.0, 2.0 and 3.5 mW a macro, 111 mW in the block)
     - Estimates until the memories have views of their own.
   * - Layout of the macros
     - The fakerams' LEF outline and pins
     - Empty cells in the GDS.
   * - The top's IR drop
     - Bumps on a 40 um checkerboard at the points of ``signoff/feed_merger_bumps.toml``
     - The M8 and M9 pitch follows a setting (``bump_pitch``, 40 um) that is to be matched to the
       chip's bump pattern, and another pattern needs the IR step again.
   * - The IR split of 1.0% and 2.0%
     - Set before the bump pattern was known
     - Both levels are within their shares.
