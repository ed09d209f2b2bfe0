# ECO stage: a change after netlist freeze, made on the level's routed database
#
# Every cell of the start stays where it is. Fillers are taken out only in small windows around the
# places of the new cells, and those that still fit are put back under their own names, so that
# placement changes only where the new cells went. Clock tree, pins, macros and outline are left
# as they are.

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/scan.tcl

set start_dir $::env(FLOW_ECO_START)
read_physical
read_libraries
read_db $start_dir/detail_route.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $results/reports

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Edits ---------------------------------------------------------------------------------------

set eco_added {}
set eco_nets {}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name in the start database" }
    return $inst
}

proc eco_touch {net} {
    global eco_nets
    if {$net ni $eco_nets} { lappend eco_nets $net }
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net_name $name
    for {set index 1} {[$block findNet $net_name] ne "NULL"} {incr index} { set net_name ${name}_$index }
    set net [odb::dbNet_create $block $net_name]
    eco_touch $net
    return $net
}

proc eco_connect {iterm net} {
    $iterm connect $net
    eco_touch $net
}

proc eco_reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    eco_connect $iterm $net
}

# A new cell at a point given in database units, its lower left corner on the nearest row; the
# legalizer moves it to free sites nearby.
proc eco_cell {name master_name location} {
    global eco_added
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: a cell named $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    lassign $location x y
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {($y / $row_height) * $row_height}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend eco_added $inst
    return $inst
}

# A gate with its pins given as a list of pin and net; an output left out gets a net of the
# gate's name.
proc eco_gate {name master location pins} {
    set inst [eco_cell $name $master $location]
    foreach {pin net} $pins { eco_connect [$inst findITerm $pin] $net }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { eco_connect $iterm [eco_net ${name}_out] }
    }
    return $inst
}

# A scan flop named as synthesis names the register, on the clock leaf and scan enable of an
# existing flop, and stitched into that flop's chain right behind it.
proc eco_register {name neighbour location} {
    set master [[$neighbour getMaster] getName]
    regsub {x[0-9]+_} $master {x1_} master
    set inst [eco_cell $name $master $location]
    foreach pin {CLK SE} { eco_connect [$inst findITerm $pin] [[$neighbour findITerm $pin] getNet] }
    regsub -all {[^A-Za-z0-9_]+} $name _ net_name
    eco_connect [$inst findITerm D] [eco_net ${net_name}_d]
    set output [eco_net ${net_name}_q]
    eco_connect [$inst findITerm QN] $output

    lassign [next_on_chain [[$neighbour findITerm QN] getNet]] kind next
    if {$kind eq "flop"} {
        set si [$next findITerm SI]
        set chain_net [$si getNet]
        eco_reconnect $si $output
    } elseif {$kind eq "port"} {
        set port [[ord::get_db_block] findBTerm $next]
        set chain_net [$port getNet]
        $port disconnect
        $port connect $output
        eco_touch $chain_net
    } else {
        error "eco: [$neighbour getName] is on no scan chain"
    }
    eco_connect [$inst findITerm SI] $chain_net
    return $inst
}

# The net of the reset tree (rst_n through buffers alone) whose driver is nearest the point
proc eco_reset_net {location} {
    lassign $location x y
    set best ""
    set best_distance inf
    set queue [list [port_net rst_n]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [inst_center $inst] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} { set best $output; set best_distance $distance }
            lappend queue $output
        }
    }
    if {$best eq ""} { error "eco: rst_n reaches no buffer" }
    eco_touch $best
    return $best
}

# Placement and routing of new cells ---------------------------------------------------------------

source [file join $flow_dir $design fill.tcl]
set fill_taken_total 0
set fill_back_total 0

# Fillers in a window round each new cell make room for it, every other cell is locked while the
# legalizer places the new ones, and the fillers that still fit go back under their own names.
proc eco_clear {cells} {
    set block [ord::get_db_block]
    set window_x [dbu 6.0]
    set window_y [dbu 2.16]
    set windows [lmap inst $cells {
        lassign [inst_center $inst] x y
        odb::Rect [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]
    }]
    set taken {}
    foreach fill [$block getInsts] {
        if {![is_fill $fill]} continue
        set box [[$fill getBBox] getBox]
        foreach window $windows {
            if {![$window intersects $box]} continue
            lappend taken [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
            odb::dbInst_destroy $fill
            break
        }
    }
    return $taken
}

proc eco_settle {cells taken} {
    global fill_masters fill_taken_total fill_back_total
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set new_boxes [lmap inst $cells { [$inst getBBox] getBox }]
    set back 0
    foreach item $taken {
        lassign $item name master x y orient
        set master [[ord::get_db] findMaster $master]
        set box [odb::Rect $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
        set free 1
        foreach new $new_boxes {
            if {[$new overlaps $box]} { set free 0; break }
        }
        if {!$free || [$block findInst $name] ne "NULL"} continue
        set fill [odb::dbInst_create $block $master $name]
        $fill setOrient $orient
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        incr back
    }
    filler_placement -prefix ECO_FILLER_ $fill_masters
    global_connect
    check_placement -verbose
    incr fill_taken_total [llength $taken]
    incr fill_back_total $back
    puts "eco: [llength $cells] cells placed, [llength $taken] fillers taken out, [expr {[llength $taken] - $back}] gave way"
}

proc eco_nets_of {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} { lappend nets $net }
        }
    }
    return $nets
}

# The touched nets lose their wires and are routed again; the rest keep theirs.
proc eco_route {nets drc_report} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
}

proc slack_misses {margin} {
    set misses {}
    foreach corner $::corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        if {$setup < 0} { lappend misses "setup [format %.1f $setup] ps at $corner" }
        if {$hold < $margin} { lappend misses "hold [format %.1f $hold] ps at $corner" }
    }
    return $misses
}

# Slack and cells of the start ------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports eco_start

set start_places [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Edits --------------------------------------------------------------------------------------------

global_route -start_incremental
source [file join $flow_dir $design eco.tcl]
puts "eco: [llength $eco_added] cells added, [llength $eco_nets] nets touched"
eco_settle $eco_added [eco_clear $eco_added]
eco_route $eco_nets $results/reports/eco.drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports eco_edit

# Repair, only where the edit left setup below 0 or hold below the level's margin. Every start cell
# is dont_touch meanwhile, so the repair can only change the new cells and add cells on nets that
# need them; fillers round the new cells make room for those.
set misses [slack_misses $hold_margin]
if {[llength $misses]} {
    puts "eco: repair for [join $misses {, }]"
    set start_cells [lmap inst [$block getInsts] {
        if {![dict exists $start_places [$inst getName]]} continue
        get_cells -quiet [$inst getName]
    }]
    set taken [eco_clear $eco_added]
    set_dont_touch $start_cells
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_touch $start_cells

    set repair_added {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst] || [dict exists $start_places [$inst getName]] || $inst in $eco_added} continue
        lappend repair_added $inst
    }
    puts "eco: repair added [llength $repair_added] cells"
    lappend eco_added {*}$repair_added
    eco_settle $eco_added $taken
    eco_route [eco_nets_of $eco_added] $results/reports/eco_repair.drc.rpt
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    puts "eco: no repair, setup and hold within their margins"
}

# Results ------------------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "eco: unrouted net [$net getName]"
    }
}
drt::check_drc -output_file $results/reports/eco.check_drc.rpt
set markers 0
set report [open $results/reports/eco.check_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match -nocase {violation type*} [string trim $line]]} { incr markers }
}
close $report

set added 0
set moved 0
set removed 0
set present [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_places $name]} { incr added; continue }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} { incr moved }
}
dict for {name place} $start_places {
    if {![dict exists $present $name]} { incr removed }
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports eco
set summary [open $results/reports/eco.counts.txt w]
puts $summary "cells added $added, moved $moved, removed $removed (fillers left out)"
puts $summary "fillers taken out $fill_taken_total, put back $fill_back_total"
puts $summary "$unrouted unrouted nets, $markers router markers"
foreach inst $eco_added {
    lassign [$inst getLocation] x y
    puts $summary [format "added %-40s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $summary
puts "eco: cells added $added, moved $moved, removed $removed; $unrouted unrouted nets, $markers router markers"

# The stage fails, and writes no database, on a net left open, a router marker or negative slack.
set faults {}
if {$unrouted > 0} { lappend faults "$unrouted unrouted nets" }
if {$markers > 0} { lappend faults "$markers router markers" }
lappend faults {*}[slack_misses 0]
if {[llength $faults]} { error "eco: [join $faults {, }]" }

# chains as they stand now, for the scan shift check
set out [open $results/scan_chains_cts.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [chain_members $chain]
    puts $out "chain $chain flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $out

save_stage detail_route
write_verilog $results/detail_route.v
