# Global routing stage: routes, repair on routed estimates, and guides for the detailed router

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl
load_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results/reports/global_route.congestion.rpt

estimate_parasitics -global_routing
stage_reports global_route_before_repair

# the tree is evened out again on routed clock wires, which are slower than the estimates
repair_routed_clocks $clock_max_skew
estimate_parasitics -global_routing
if {[info exists clock_balance]} {
    source $flow_dir/clock.tcl
    set ::parasitics_source -global_routing
    balance_clock {*}$clock_balance
    read_constraints
    estimate_parasitics -global_routing
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# the repairs moved and added cells: route those nets again
global_route -guide_file $results/global_route.guide \
    -congestion_report_file $results/reports/global_route.congestion.rpt
estimate_parasitics -global_routing
stage_reports global_route
save_stage global_route
