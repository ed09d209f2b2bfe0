# Constraints of the feed merger top (units: ps, fF)
#
# The mode comes from SIGNOFF_MODE (func, shift or capture) or from the flow's FLOW_MODE. The flow
# uses mode "flow": functional clocks with scan_en and test_mode left free, so that shift paths
# get hold repair.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift capture flow}} {
    error "feed_merger.sdc: unknown mode $mode"
}

# core clock and the AXI4-Lite clock divided from it, rising together on every other core edge
if {$mode in {shift capture}} {
    set period 5000
    set axil_period 5000
} else {
    set period 851
    set axil_period 1702
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2.0}]] [get_ports axil_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# OCV, with 10% on the fakerams, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# mode pins
if {$mode eq "func"} {
    # mission mode: scan and test logic held off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # tester shifts the chains, with both resets released
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports {rst_n axil_rst_n}]
} elseif {$mode eq "capture"} {
    # stuck-at capture with the clock gates open
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]

# Budgets below hold in the functional modes. The 5.0 ns test clocks take 40% of the period at
# every port.
proc budget {ps} {
    global period
    if {$period == 851} { return $ps }
    expr {0.4 * $period}
}

proc port_delays {direction reference max ports} {
    set_${direction}_delay {*}$reference -max [budget $max] $ports
    set_${direction}_delay {*}$reference -min 0 $ports
}

# ingress from the offload engine, adjacent to the notch
port_delays input $outside 340 [get_ports {s_axis_in*_tdata* s_axis_in*_tkeep* s_axis_in*_tlast s_axis_in*_tuser* s_axis_in*_tvalid}]
port_delays output $outside 340 [get_ports s_axis_in*_tready]

# egress to host DMA across the die
port_delays input $outside 425 [get_ports m_axis_dma_tready]
port_delays output $outside 425 [get_ports {m_axis_dma_tdata* m_axis_dma_tkeep* m_axis_dma_tlast m_axis_dma_tid* m_axis_dma_tuser m_axis_dma_tvalid}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
port_delays input $outside_axil 765 $axil_inputs
port_delays output $outside_axil 765 $axil_outputs

# scan and test pins at 40% of the core period. Chain 87, the last, holds only the AXI4-Lite
# flops (flow/feed_merger/chains.tcl), so its two ports count from axil_clk: timed from clk, they
# would be crossings between the clocks, and the false paths below would leave them unbounded.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 87} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_delays input $outside 340 [get_ports {scan_en test_mode}]
port_delays input $outside 340 [get_ports $core_scan_in]
port_delays output $outside 340 [get_ports $core_scan_out]
port_delays input $outside_axil 340 [get_ports {scan_in[87]}]
port_delays output $outside_axil 340 [get_ports {scan_out[87]}]

# Both resets assert asynchronously at the pins: they keep a bound through the synchronizers, and
# the hold check does not apply to an asynchronous assertion.
set_max_delay -ignore_clock_latency 851 -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

if {$mode in {func capture}} {
    # With scan_en held at 0 every scan flop's mux selects D (its Liberty function), so nothing at
    # a scan input is captured, and a scan output carries no data of these modes. Shift mode
    # times both.
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
}

if {$mode eq "flow"} {
    # Layout only: the test pins switch under the tester's 5.0 ns clock, which sign-off's shift
    # mode times. Five core cycles give repair the same room, and hold stays on the launch edge.
    set test_inputs [get_ports {scan_en test_mode scan_in*}]
    set test_outputs [get_ports scan_out*]
    set_multicycle_path 5 -setup -from $test_inputs
    set_multicycle_path 4 -hold -end -from $test_inputs
    set_multicycle_path 5 -setup -to $test_outputs
    set_multicycle_path 4 -hold -end -to $test_outputs
}
