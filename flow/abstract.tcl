# Abstract of a partition for the top: the LEF once, and the timing view of one corner a session,
# since a session with several corners gives the fast view the slow clock-to-output

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set stage $::env(FLOW_ABSTRACT_STAGE)
set abstract_dir $::env(FLOW_ABSTRACT_DIR)
file mkdir $abstract_dir
set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "abstract.tcl: load exactly one corner, not $corners" }

# the clock port's driving cell would count in every arc of the view
set no_driving_cells 1
read_physical
read_libraries
read_db $results/$stage.odb
set ::clock_tree_built [expr {$stage in {cts global_route detail_route}}]
read_constraints
set_wire_values
if {$stage eq "detail_route"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
