# Global placement stage, with the scan chains stitched by the first placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl
load_stage grid

set_routing_layers -signal $signal_layers -clock $clock_layers

# padding keeps free sites among the decode loop's cells for the resend-hole ECO
if {[info exists decode_group]} {
    set decode_cells [get_cells $decode_group.*]
    puts "decode group: [llength $decode_cells] cells padded by $decode_padding sites"
    set_placement_padding -instances $decode_cells -right $decode_padding
}
global_placement -timing_driven -routability_driven -density $place_density

file delete -force $results/scan_chains.txt
source $flow_dir/$design/chains.tcl

# the stitch adds short nets only, so the placement goes on from where it stands
global_placement -incremental -density $place_density

save_stage global_place
