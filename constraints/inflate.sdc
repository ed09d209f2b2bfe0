# Constraints of the inflate partition (units: ps, fF)
#
# The mode comes from SIGNOFF_MODE (func, shift or capture) or from the flow's FLOW_MODE. The flow
# uses mode "flow": functional clocks with scan_en and test_mode left free, so that shift paths
# get hold repair. Set no_driving_cells to 1 for the partition's timing views.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift capture flow}} {
    error "inflate.sdc: unknown mode $mode"
}

# core clock
if {$mode in {shift capture}} {
    set period 5000
} else {
    set period 851
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV, with 10% on the fakerams, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# mode pins
if {$mode eq "func"} {
    # mission mode: scan and test logic held off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # tester shifts the chains
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
    # stuck-at capture with the clock gates open
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
if {![info exists no_driving_cells] || !$no_driving_cells} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets below hold in the functional modes. The 5.0 ns test clocks take 40% of the period at
# every port.
proc budget {ps} {
    global period
    if {$period == 851} { return $ps }
    expr {0.4 * $period}
}

proc port_delays {direction max ports} {
    global outside
    set_${direction}_delay {*}$outside -max [budget $max] $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}

# ingress from the top's ingress slice: its output registers drive our inputs (20%), and our
# tready reaches the slice's load enable of 75 word flops, its skid entry and its tready (40%)
port_delays input 170 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
port_delays output 340 [get_ports s_axis_tready]

# message link: registered at both ends, the top's first bay stage gets 60% of the period
port_delays output 510 [get_ports {link_valid link_kind link_bytes* link_flags* link_data* csr_rsp_*}]
port_delays input 510 [get_ports link_credit]

# CSR requests: decoded here within the cycle, so the top keeps 40%
port_delays input 340 [get_ports csr_req_*]

# reset, scan and test pins at 40% of the period
port_delays input 340 [get_ports {rst_n scan_en test_mode scan_in*}]
port_delays output 340 [get_ports scan_out*]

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
