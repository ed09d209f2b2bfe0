# Reset stages of the partitions, spread from the synchronizer to each partition's rst_n pin

# The flops that drive a net, last stage first, looking back through inverters and buffers, and
# from a flop to the one before it through its data or, where it has one, its reset pin.
proc driving_flops {net count} {
    set flops {}
    while {[llength $flops] < $count} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { error "reset stages: net [$net getName] has no cell driving it" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $inst
            set net [[$inst findITerm D] getNet]
        } elseif {[string match DFFASRHQN* $master]} {
            # a stage that the one before it clears: the way goes on through its reset pin
            lappend flops $inst
            set net [[$inst findITerm RESETN] getNet]
        } elseif {[regexp {^(INV|BUF|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
            }
        } else {
            error "reset stages: [$inst getName] ($master) lies on the way, not a flop or buffer"
        }
    }
    return $flops
}

proc box_center {box} {
    list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
        [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list \
        [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# The core synchronizer is placed beside the rst_n port, so the way starts there.
lassign [box_center [[$block findBTerm rst_n] getBBox]] start_x start_y

# Each stage gets a small region at an even step along the straight line from the port to the
# pin, the last one against the partition's halo, and the placer and legalization keep it there.
# The cells stay unplaced here, because the grid check counts a placed cell off the rails. The
# placer left the chain beside the merger and buffered the whole wire when the stages were free.
foreach k {0 1 2 3} {
    set partition [$block findInst u_inflate$k]
    set pin [$partition findITerm rst_n]
    lassign [box_center [$pin getBBox]] pin_x pin_y
    set west_edge [microns [[$partition getBBox] xMin]]
    if {abs($pin_x - $west_edge) > 1.0} {
        error "reset stages: rst_n of u_inflate$k is not on its west edge"
    }
    set end_x [expr {$west_edge - $macro_halo - 0.054 - $reset_stage_box_width / 2}]

    set stages [lreverse [driving_flops [$pin getNet] $reset_stages]]
    for {set i 1} {$i <= $reset_stages} {incr i} {
        set inst [lindex $stages [expr {$i - 1}]]
        set x [expr {$start_x + ($end_x - $start_x) * $i / $reset_stages}]
        set y [expr {$start_y + ($pin_y - $start_y) * $i / $reset_stages}]
        set left [expr {max($core_left, $x - $reset_stage_box_width / 2)}]
        set bottom [expr {$y - $reset_stage_box_height / 2}]
        set right [expr {$left + $reset_stage_box_width}]
        set top [expr {$bottom + $reset_stage_box_height}]
        foreach macro $macro_boxes {
            lassign $macro macro_left macro_bottom macro_right macro_top
            if {$left < $macro_right && $right > $macro_left &&
                $bottom < $macro_top && $top > $macro_bottom} {
                error "reset stages: the box of [$inst getName] lies on a macro"
            }
        }

        set region [odb::dbRegion_create $block reset_stage_${k}_$i]
        odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
        $region addInst $inst
        puts [format "reset stage %d of u_inflate%d: %s in (%.2f %.2f) (%.2f %.2f)" \
            $i $k [$inst getName] $left $bottom $right $top]
    }
}

# The test-mode bypass of each reset synchronizer (fm_reset_sync.sv) stays one gate that no repair
# merges or resizes, so that a constant test_mode cuts the reset pin off the logic behind it. Its
# output net may take buffers: the placer can put the gate far from the gate that it feeds (210 um
# in one layout, 0.39 ns of slew at the slow corner), and only repair can mend that.
set bypass_count 0
foreach net [$block getNets] {
    if {![string match {u_reset.*bypass_n} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
    }
    incr bypass_count
}
if {$bypass_count != 7} {
    error "reset stages: $bypass_count test-mode bypass nets u_reset.*bypass_n, expected 7"
}
puts "reset stages: $bypass_count test-mode bypass gates kept"
