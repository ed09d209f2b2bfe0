# Final views of a level: routed DEF, netlist, parasitics, mission-mode SDC and the merged GDS

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set final_dir $::env(FLOW_FINAL_DIR)
file mkdir $final_dir

# the session reads the mission mode, so the hand-off SDC is that mode on the built tree
set ::env(SIGNOFF_MODE) func
load_stage detail_route

write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef

write_sdc $final_dir/$design.sdc

set cell_gds {}
foreach flavor $threshold_flavors {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $flavor]_220121a.gds
}
set block_names {}
foreach {block views} $block_views {
    lappend cell_gds [dict get $views gds]
    lappend block_names $block
}

# the fakerams have no layout of their own, only their LEF's outline and pins
write_level_gds -tech $platform/KLayout/asap7.lyt -cells $cell_gds -allow_empty {^fakeram.*} \
    {*}[expr {[llength $block_names] ? [list -blocks $block_names] : {}}] \
    $final_dir/$design.gds
