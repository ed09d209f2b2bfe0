# Detailed routing stage: wires on the tracks, repair on extracted parasitics, fillers

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl
load_stage global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $results/global_route.guide
set_layout_extraction_rules $platform/rcx_patterns.rules

detailed_route -output_drc $results/reports/detail_route.drc.rpt -verbose 1

# a level may time its memories' clock pins with a setup uncertainty of its own during the repair
# (its settings say why); the SDC's holds again for the reports
set memory_clock_pins {}
if {$routed_memory_setup_uncertainty ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            lappend memory_clock_pins [get_pins [$inst getName]/clk]
        }
    }
    puts "detail_route: setup uncertainty $routed_memory_setup_uncertainty ps at [llength $memory_clock_pins] memory clock pins"
    set_clock_uncertainty -setup $routed_memory_setup_uncertainty $memory_clock_pins
}
repair_routed_paths $routed_setup_margin $hold_margin $platform/rcx_patterns.rules
if {[llength $memory_clock_pins]} {
    unset_clock_uncertainty -setup $memory_clock_pins
}

# fill: each level lists its fill cells in a file that only this stage reads, so that a change of
# fill reruns detailed routing alone
source [file join $flow_dir $design fill.tcl]
filler_placement $fill_masters
global_connect
check_placement -verbose
set wiring_faults [count_wiring_faults]
set router_markers [close_routing]

# signal nets with two pins or more and no wire at all
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "detail_route: $unrouted unrouted nets, $wiring_faults wiring faults, $router_markers router markers left"
drt::check_drc -output_file $results/reports/detail_route.check_drc.rpt

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports detail_route
save_stage detail_route
write_verilog $results/detail_route.v
