# Detailed placement stage: port buffers, electrical and setup repair, legal placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl
load_stage global_place

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# buffer_ports passes over inputs that a mode holds by case analysis, such as the resets, so
# each input net that still reaches logic gets its buffer here
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {[$port getName] in {clk axil_clk}} continue
    set logic 0
    foreach load [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} { incr logic }
    }
    if {$logic == 0} continue
    set loads [$net getITerms]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name [$port getName]_input -net_name [$port getName]_buffered
    puts "port buffer: [$port getName] ([llength $loads] loads)"
}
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
