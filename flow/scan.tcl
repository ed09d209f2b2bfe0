# Scan flop swap and stitching by location

# DFFHQNx1 to x3 have scan twins of the same drive. Flops with an asynchronous reset (the reset
# synchronizers) have none and stay plain and off the chains.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor in the libraries" }
        # the twin has more pins, so odb can't swap the master in place
        set inst_name [$inst getName]
        set scan_inst [odb::dbInst_create $block $twin "${inst_name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$scan_inst findITerm $pin] connect $net
        }
        odb::dbInst_destroy $inst
        $scan_inst rename $inst_name
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped to scan flops"
    return $swapped
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_y {port} {
    set box [[ord::get_db_block] findBTerm $port]
    lindex [[$box getBBox] yMin]
}

# Orders one band's flops as a U from the west edge: east along its lower half, back west along
# its upper half, so that both ends of the chain lie near the scan pins.
proc band_order {flops} {
    set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 1 [lrange $by_y 0 $half-1]]
    set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    lmap item [concat $lower $upper] { lindex $item 0 }
}

# Removes the cells that drove only a net which has lost its last load: the tie cell on a scan
# output and any buffers that placement put behind it.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} return
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB)} $master]} {
            error "remove_dead_drivers: [$inst getName] ($master) drives a scan output"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead_drivers $input }
    }
    odb::dbNet_destroy $net
}

# Hands a scan output port from its tie cell to the chain's last net.
proc connect_scan_out {port_name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set old [$port getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $port disconnect
        remove_dead_drivers $old
    }
    $port connect $net
}

proc port_net {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL"} { error "no port $port_name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port_name]
        $port connect $net
    }
    return $net
}

proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# Stitches the given flops into chains on scan_in[first..] and scan_out[first..], in bands from
# south to north, and writes one line a chain to the report.
proc scan_stitch {flops first count limit report} {
    set block [ord::get_db_block]
    set total [llength $flops]
    if {$count < 1} { error "scan_stitch: no chains" }
    # Longer chains are stitched all the same, so that layout goes on; the floorplan check fails them.
    if {$total > $count * $limit} {
        puts "WARNING: scan_stitch: $total flops need chains over $limit flops with $count chains"
    }

    # bands of equal size, south to north
    set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
    set ports {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend ports [list $chain [port_y "scan_in\[$chain\]"]]
    }
    set ports [lsort -integer -index 1 $ports]

    set out [open $report a]
    set start 0
    for {set band 0} {$band < $count} {incr band} {
        set stop [expr {($band + 1) * $total / $count}]
        set members [lmap item [lrange $by_y $start $stop-1] { lindex $item 0 }]
        set start $stop
        set chain [lindex $ports $band 0]
        set previous [port_net "scan_in\[$chain\]"]
        set ordered [band_order $members]
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [net_of_output $inst QN]
        }
        connect_scan_out "scan_out\[$chain\]" $previous
        puts $out "chain $chain flops [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
    }
    close $out
}

# The scan flop that a net feeds at SI, or the scan output port, looking forward through buffers.
# Timing repair after routing also puts inverter pairs on some scan paths, so the search passes
# through inverters too, to a bounded depth.
proc next_on_chain {net {depth 8}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set found [next_on_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc chain_members {chain} {
    set flops {}
    set net [port_net "scan_in\[$chain\]"]
    while {1} {
        lassign [next_on_chain $net] kind item
        if {$kind eq "flop"} {
            lappend flops $item
            set net [[$item findITerm QN] getNet]
        } elseif {$kind eq "port" && $item eq "scan_out\[$chain\]"} {
            return $flops
        } else {
            error "chain_members: chain $chain breaks after [llength $flops] flops"
        }
    }
}

proc nearest_first {items start} {
    # items: {name x y}; a greedy tour from the point start
    set tour {}
    lassign $start x y
    while {[llength $items]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set item [lindex $items $best]
        lappend tour [lindex $item 0]
        lassign [lrange $item 1 2] x y
        set items [lreplace $items $best $best]
    }
    return $tour
}

# Removes buffers left without loads, and their nets; nets that a flop or port drives stay.
proc drop_dead_buffers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { drop_dead_buffers $input }
    }
    odb::dbNet_destroy $net
}

# Orders each chain again once the tree stands: the flops of one clock leaf follow one another,
# leaves in a greedy tour, so that only the hops between leaves see the tree's skew and need hold
# cells. Each chain keeps its flops, and its first and last flop, so the port buffers stay.
proc scan_reorder {first count report} {
    set out [open $report w]
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set flops [chain_members $chain]
        set head [lindex $flops 0]
        set tail [lindex $flops end]
        set leaves [dict create]
        foreach inst [lrange $flops 1 end-1] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set groups {}
        dict for {leaf members} $leaves {
            set xs [lmap inst $members { lindex [inst_center $inst] 0 }]
            set ys [lmap inst $members { lindex [inst_center $inst] 1 }]
            lappend groups [list $members [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
        set at [inst_center $head]
        set ordered [list $head]
        foreach members [nearest_first $groups $at] {
            set tour [nearest_first [lmap inst $members { list $inst {*}[inst_center $inst] }] $at]
            lappend ordered {*}$tour
            set at [inst_center [lindex $tour end]]
        }
        lappend ordered $tail

        set previous [net_of_output $head QN]
        foreach inst [lrange $ordered 1 end] {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $previous} {
                $si disconnect
                $si connect $previous
                drop_dead_buffers $old
            }
            set previous [net_of_output $inst QN]
        }
        if {[llength $ordered] != [llength $flops]} { error "scan_reorder: chain $chain lost flops" }
        if {[chain_members $chain] ne $ordered} { error "scan_reorder: chain $chain is not as ordered" }
        puts $out "chain $chain flops [llength $ordered] leaves [dict size $leaves] first [$head getName] last [$tail getName]"
    }
    close $out
}
