Timing constraints
==================

Each level has one SDC, ``constraints/inflate.sdc`` and ``constraints/feed_merger.sdc``. Both are
written in the kit's units (ps and fF) and read the mode from ``SIGNOFF_MODE``, which sign-off
sets, or from ``FLOW_MODE``, which the layout flow sets. The figures that they must meet are the
specification's limits in ``signoff/inflate.limits.toml`` and ``signoff/feed_merger.limits.toml``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func and flow
     - Period in shift and capture
     - Level
   * - ``clk``
     - ``clk``
     - 851 ps
     - 5000 ps
     - both
   * - ``axil_clk``
     - ``axil_clk``
     - 1702 ps, waveform 0 to 851
     - 5000 ps
     - top

Both clocks are created on their ports, and no clock group is set: ``axil_clk`` rises with every
other ``clk`` edge, so the timer treats paths between them as ordinary related-clock paths.
Uncertainty is 25 ps for setup and 8 ps for hold. Every cell and net is derated by 5% early and
late, and the fakerams, which have a typical view only, by 10%.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Used by
   * - ``func``
     - 0
     - 0
     - sign-off
   * - ``shift``
     - 1
     - 1
     - sign-off
   * - ``capture``
     - 0
     - 1
     - sign-off at the top
   * - ``flow``
     - free
     - free
     - synthesis and layout

In the flow mode both test pins are left free, so that placement and, later, the clock tree step
see the shift paths and repair their hold. The test pins only ever switch under the tester's
5.0 ns clock, so in the flow mode alone their paths get a multicycle of five core cycles for setup
and keep their hold check on the launch edge. Sign-off never reads that mode, and the func and
shift modes carry no multicycle path.

The top's last chain, 87, holds only the AXI4-Lite flops, so ``scan_in[87]`` and ``scan_out[87]``
count from ``axil_clk`` and the other scan ports from ``clk``. Timed from ``clk``, those two ports
made paths between the clocks, which the false paths below then left without a bound: sign-off's
early run failed its ``constrained`` check on ``u_axil_slave.req_wdata[16]/SI``, the chain's first
flop, in the func and capture modes.

At the top, the func and capture modes set false paths from ``scan_in*`` and to ``scan_out*``.
With ``scan_en`` held at 0 each scan flop's mux selects D by its Liberty function, so nothing at a
scan input is captured, and the scan outputs carry no data of those modes. The flat timing of the
routed top (``make flat-timing``) showed why this matters there and not in the partition: the
partition's chains run from the top's west edge to ``u_inflate0`` a millimetre away, and in the
func mode those paths missed the 340 ps budget by up to 497 ps. The shift mode times them
against the tester's clock. In the shift mode both resets are held released, as the tester holds
them while shifting; otherwise ``test_mode`` opens the synchronizers' bypass, and the reset's
bound of 851 ps would be timed from ``rst_n`` straight to every register of the top.

Port budgets of the top
-----------------------

Budgets count from the mean clock arrival at the registers (``at_mean_arrival`` of sign-off's
``sdc.tcl``), and every port has a minimum delay of 0. Inputs are driven by
``BUFx4_ASAP7_75t_R``, clocks included, and every output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``s_axis_in*`` (ingress)
     - ``clk``
     - 340 ps
     - 340 ps
   * - ``m_axis_dma_*`` (egress)
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``s_axil_*``
     - ``axil_clk``
     - 765 ps
     - 765 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 340 ps (40%)
     - 340 ps (40%)

In shift and capture every port takes 40% of the 5.0 ns period (2000 ps).

``rst_n`` and ``axil_rst_n`` assert asynchronously. They have no input delay, only
``set_max_delay -ignore_clock_latency 851`` from the pin and ``set_false_path -hold``, which keeps
a bound on their way through the synchronizers without a hold check on an asynchronous edge.

Port budgets of the partition
-----------------------------

The partition's budgets follow from the top's budgets and from where the top puts its register
stages. The top places the partitions as hard macros and has no horizontal layer over them, so
every wire between a partition pin and a top register runs in a channel or the bay.

Ingress passes the top through a registered slice with a skid entry (``fm_ingress_slice``), one
in front of each partition. The top port sits on the notch edge next to the partition's ingress
pins, with at most a 12 um channel between them, and the slice's output registers drive the
partition's ``s_axis_*`` inputs. The top's side of those paths is a clock-to-output (about 80 ps
for a scan flop at the slow corner) and that channel wire with one buffer (30 ps), with room for
skew between the two trees, so it gets 20% of the period:

    ``s_axis_*`` input = 0.2 x 851 = 170 ps.

The partition's ``s_axis_tready`` goes the other way into logic. In the slice it forms the load
enable (``!m_axis_tvalid || m_axis_tready``) of the 75 flops of the output word, and it also
reaches the skid entry and the slice's own ``tready`` register. That is a gate, a buffer tree of
about 78 loads and the flops' enable muxes, about 240 ps at the slow corner with the channel
wire, so the top keeps its rule for other ports, 40%:

    ``s_axis_tready`` output = 0.4 x 851 = 340 ps.

The message link leaves the partition from registers and enters the first of the top's two bay
repeater stages. That stage is placed in the bay beside the partition's west edge, but the wire
from a pin at the south end of the link's span to a register in the bay can reach 100 um, so the
top's side gets the larger share, 60% of the period:

    link and CSR response outputs = 0.6 x 851 = 510 ps, and ``link_credit`` in (from the top's
    second credit stage) = 510 ps.

The CSR request is decoded in the cycle it arrives, because the response follows it by exactly
one cycle, so the partition needs more of that cycle. The top drives the request from a register
and gets 40%:

    ``csr_req_*`` input = 0.4 x 851 = 340 ps.

Reset, scan and test pins take the top's rule for other ports, 40% of the period (340 ps, and
2000 ps in shift).

.. list-table:: Port entries for ``signoff/inflate.toml``
   :header-rows: 1

   * - Ports
     - Modes
     - Input
     - Output
   * - ``s_axis_*``
     - func
     - [0, 0.170] ns
     - [0, 0.340] ns
   * - ``link_*``, ``csr_rsp_*``
     - func
     - [0, 0.510] ns
     - [0, 0.510] ns
   * - ``csr_req_*``
     - func
     - [0, 0.340] ns
     -
   * - ``*``
     - all
     - [0, 40] %
     - [0, 40] %

Each entry has ``driver = "BUFx4_ASAP7_75t_R"`` and ``load_ff = 5.0``. With these entries the
partition's early sign-off run passes on the placed layout.

Exceptions
----------

The top's SDC holds 15 exception lines and the partition's 10, each read in some modes only. The
tables give, for every line and mode, the endpoints that it covers on the routed netlists of
route-7. We count them with ``make exception-endpoints`` (``scripts/exception_endpoints.tcl``,
run exc-1). It reads each netlist into OpenSTA with the slow-corner Liberty (the partition's own
timing view under the top) and sources the SDC in one mode at a time. For a path exception it
follows the timing graph forward from the exception's start pins, through every arc that the
mode's constants leave enabled, and counts the endpoints reached. An exception given with ``-to``
alone counts its pins that some path reaches. A case analysis counts the endpoints behind the held
pin, with that constant lifted for the count. The script counts and judges nothing.

.. list-table:: Exceptions of the top, endpoints covered (run exc-1, route-7)
   :header-rows: 1

   * - Line
     - Exception
     - func
     - shift
     - capture
     - flow
   * - 42, 46, 51
     - ``set_case_analysis`` on ``scan_en`` (0, 1, 0)
     - 29,571
     - 29,571
     - 29,571
     -
   * - 43, 47, 52
     - ``set_case_analysis`` on ``test_mode`` (0, 1, 1)
     - 5,602
     - 5,602
     - 5,602
     -
   * - 48
     - ``set_case_analysis 1`` on ``rst_n`` and ``axil_rst_n``
     -
     - 5,289
     -
     -
   * - 107
     - ``set_max_delay -ignore_clock_latency 851 -from`` both resets
     - 21
     - 0
     - 5,289
     - 5,289
   * - 108
     - ``set_false_path -hold -from`` both resets
     - 21
     - 0
     - 5,289
     - 5,289
   * - 114
     - ``set_false_path -from scan_in*``
     - 88
     -
     - 88
     -
   * - 115
     - ``set_false_path -to scan_out*``
     - 88
     -
     - 88
     -
   * - 123, 124
     - ``set_multicycle_path`` 5 for setup and 4 for hold from ``scan_en``, ``test_mode`` and
       ``scan_in*``
     -
     -
     -
     - 35,261
   * - 125, 126
     - the same to ``scan_out*``
     -
     -
     -
     - 88

The scan enable reaches the SE pin of each of the top's 29,567 scan flops and the four partitions'
``scan_en`` pins. ``test_mode`` reaches the test enables of the 323 clock gates, the partitions'
``test_mode`` pins and, through the synchronizers' bypass gates, 5,275 endpoints that the core
reset clears. In the func mode the resets reach only the seven synchronizers (their 14 reset pins
and the reset input of each bypass gate). In the capture mode ``test_mode`` opens every bypass, so
the resets reach each register that the core reset clears: 5,015 data pins, the enables of the 256
displacement entries' clock gates and 18 reset pins. In the shift mode they are held released and
cover nothing.

In the three sign-off modes the top has 11 exceptions (seven case analyses and four path
exceptions), and the path exceptions cover 10,972 endpoints when each one's count is added up over
the modes (218 in func, 10,754 in capture, none in shift). These are the two figures that
signoff-top-5 recorded in ``runs/signoff.csv``, and the top's next whole sign-off (logged as
signoff-top-6, on route-7, not yet recorded in ``runs/README.rst``) gave the same count for every
line in every mode when its exceptions check ended. OpenSTA finds 92,383 endpoints at the top in
each mode and 50,707 in the partition. The sign-off command counts timed endpoints per mode by a
rule of its own (62,101 in func, 62,252 in shift and 67,369 in capture in signoff-top-6), and its
figure for the whole top, 186,447 in signoff-top-5, was not reproduced.

.. list-table:: Exceptions of the partition, endpoints covered (run exc-1, route-7)
   :header-rows: 1

   * - Line
     - Exception
     - func
     - shift
     - flow
   * - 39, 43
     - ``set_case_analysis`` on ``scan_en`` (0, 1)
     - 16,059
     - 16,059
     -
   * - 40, 44
     - ``set_case_analysis`` on ``test_mode`` (0, 1)
     - 0
     - 0
     -
   * - 95, 96
     - ``set_multicycle_path`` 5 for setup and 4 for hold from ``scan_en``, ``test_mode`` and
       ``scan_in*``
     -
     -
     - 16,075
   * - 97, 98
     - the same to ``scan_out*``
     -
     -
     - 16

The partition's four sign-off exceptions cover no path, as recorded for it in
``runs/signoff.csv``. Its ``test_mode`` is unread, and lines 47 and 48 (capture) are never read,
because the partition is signed off in func and shift only.

Why each exception is there
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case analyses set the modes of the specification's table: func holds the scan and test
logic off, shift holds both test pins at 1 with the resets released as the tester holds them,
and capture opens the clock gates with the scan muxes on their functional input.

The two reset lines are not paths inside a clock. ``rst_n`` and ``axil_rst_n`` assert
asynchronously, so they have no input delay. The maximum delay keeps a bound of one core period on
every path from them, through the synchronizers in func and straight through the bypass in
capture. The hold false path leaves out the hold check that an asynchronous assertion has no use
for.

The other false paths and multicycle paths lie inside one clock (``clk``, and ``axil_clk`` for
chain 87), and each must be proved or asserted.

.. list-table::
   :header-rows: 1

   * - Exception
     - Why
     - Proof or assertion
   * - ``set_false_path -from scan_in*`` (func, capture)
     - With ``scan_en`` at 0 every scan flop takes D, so nothing at a scan input is captured.
     - Proof: ``make equiv-layout-feed_merger`` and ``make equiv-layout-inflate`` hold
       ``scan_en`` at 0, leave ``test_mode`` free and prove the routed netlists equal to the
       RTL, which reads no scan input. So no register or output but ``scan_out`` depends on
       a scan input in either mode. The proof was seen to fail once (run scan-selftest-1):
       ``make equiv-scan-selftest`` ties SE high on the first flop of chain 75
       (``u_egress.u_slice.m_axis_tkeep[0]``), and the check finds the routed top not
       equivalent at ``m_axis_dma_tkeep[0]``.
   * - ``set_false_path -to scan_out*`` (func, capture)
     - The tester reads ``scan_out`` only while it shifts, so the ports carry no data of these
       modes.
     - Missing. The rule belongs to the tester and the chip, outside the design, so no proof
       or assertion of ours can cover it. In capture the shift mode times the same paths at
       the same 5.0 ns clock and 40% budget, so only the func mode leaves them untimed. The
       integration notes give the chip the rule (:doc:`integration`, Port budgets).
   * - ``set_multicycle_path`` on the test pins (flow)
     - Layout only: the test pins switch under the tester's 5.0 ns clock, and five core cycles
       give repair the same room.
     - Missing. Sign-off never reads the flow mode. It times the scan input and output paths
       in shift at the tester's clock, but it holds ``scan_en`` and ``test_mode`` constant in
       every mode, so the paths from those two pins (35,173 endpoints at the top, 16,059 in the
       partition) are timed only here, at five core cycles (4,255 ps) against the tester's
       5,000 ps, in the flow's own reports. The integration notes ask the chip to keep to it
       (:doc:`integration`, Port budgets).

Timing views
------------

The partition's Liberty views are written from the same SDC with ``no_driving_cells`` set to 1,
because a driving cell on the clock port would count in every arc of the view. Each corner (slow,
typical, fast) is written in a session of its own, since a session with several corners gives the
fast view the slow clock-to-output.

What is not covered
-------------------

The flow reads the SDC again once the tree is built (``::clock_tree_built``), so from the clock
tree stage on ``at_mean_arrival`` measures the built tree, and the partition's views come from the
routed partition. The partition is signed off in the func and shift modes only: it has neither
clock gates nor reset synchronizers, so ``test_mode`` is unread there and its capture mode would
time the same paths as func. The top is signed off in all three modes. In shift and capture the
reset pins are taken as an ``other`` crossing, since ``test_mode`` bypasses the synchronizers and
the tester drives the resets directly.

The flat timing (``make checks``) takes the port budgets' reference from the mean arrival over
every register of the flat netlist, the partitions' included, whose tree is longer than the top's.
Its slack at the top's ports is therefore not the budget that sign-off judges (there the partition
is a macro with a timing view): on the route-3 top it read -22.6 ps at ``m_axis_dma_tdata`` at the
slow corner in func, where the flow's own report read +4.7 ps (route-4: +1.9 ps and +2.3 ps, on
an inner path). Its purpose is the paths across the partition boundary, which have no such
reference.
