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
