# Detailed placement stage: port buffers, electrical and setup repair, legal placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl
load_stage global_place

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring

check_placement -verbose

estimate_parasitics -placement
stage_reports detail_place
save_stage detail_place
