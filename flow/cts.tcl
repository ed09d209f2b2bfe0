# Clock tree stage: trees for every clock, port budgets on the built tree, setup and hold repair

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/scan.tcl
load_stage detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The SRAMs' clock pins stay on the register tree, clustered with the flops they talk to.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr half
set ::clock_tree_built 1
scan_reorder [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}] $scan_chains \
    $results/scan_chains_cts.txt
read_constraints
estimate_parasitics -placement
if {[info exists clock_balance]} {
    source $flow_dir/clock.tcl
    set ::parasitics_source -placement
    balance_clock {*}$clock_balance
    read_constraints
    estimate_parasitics -placement
}
report_clock_skew > $results/reports/cts.skew.rpt
report_clock_latency -include_internal_latency > $results/reports/cts.latency.rpt

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_reports cts
macro_clock_report $results/reports/cts.macro_clocks.txt clk
save_stage cts
