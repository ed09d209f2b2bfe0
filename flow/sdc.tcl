# Written SDC of one mode on the routed level, for the hand-off

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set final_dir $::env(FLOW_FINAL_DIR)
set mode $::env(FLOW_SDC_MODE)
file mkdir $final_dir

set ::env(SIGNOFF_MODE) $mode
load_stage detail_route

write_sdc $final_dir/${design}_$mode.sdc
