# Power grid stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage floorplan

source $flow_dir/$design/grid.tcl
pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
