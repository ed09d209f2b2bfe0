# Floorplan stage: outline, macros, scan flops, taps and pins

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
set_wire_values

source $flow_dir/$design/floorplan.tcl

scan_swap scan_en

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/$design/pins.tcl

report_design_area
save_stage floorplan
