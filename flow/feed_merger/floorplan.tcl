# L-shaped outline of the feed merger, partitions and merger memories

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# partition size from its abstract
set partitions [cells_of_master inflate]
if {[llength $partitions] != 4} { error "expected 4 partitions, found [llength $partitions]" }
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

# The notch is fixed by the partitions and channels beside it: u_inflate3 and the channel east of
# it below, three partitions with a channel under each and the edge margin at the tip beside it.
# The west arm's width then keeps the notch at exactly a third of the box.
set notch_width [expr {$partition_width + $channel}]
set south_height [snap [expr {$edge_margin + $partition_height + $channel}] 0.54]
set notch_height [snap [expr {3 * ($partition_height + $channel) + $edge_margin}] 0.54]
set die_height [expr {$south_height + $notch_height}]
set die_width [snap [expr {3.0 * $notch_width * $notch_height / $die_height}] 0.054]
set arm_width [snap [expr {$die_width - $notch_width}] 0.054]
set bay_width [expr {$arm_width - $channel - $partition_width}]
set notch_share [expr {($die_width - $arm_width) * $notch_height / ($die_width * $die_height)}]
puts [format "outline %.3f x %.3f um, west arm %.3f, south arm %.3f, bay %.3f, notch %.3f x %.3f (share %.5f)" \
    $die_width $die_height $arm_width $south_height $bay_width [expr {$die_width - $arm_width}] $notch_height $notch_share]

set m $edge_margin
set die_polygon [list 0 0 $die_width 0 $die_width $south_height $arm_width $south_height $arm_width $die_height 0 $die_height]
set core_polygon [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$south_height - $m}] \
    [expr {$arm_width - $m}] [expr {$south_height - $m}] [expr {$arm_width - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl

# partitions
set y [expr {$die_height - $edge_margin - $partition_height}]
foreach name $arm_partitions {
    place_macro -macro_name $name -location [list $bay_width $y] -orientation [dict get $partition_orientation $name]
    set y [expr {$y - $channel - $partition_height}]
}
place_macro -macro_name $south_partition -location [list $arm_width $edge_margin] \
    -orientation [dict get $partition_orientation $south_partition]

# merger memories, by master in name order
set free [dict create]
foreach master [lsort -unique [concat {*}$memory_rows]] { dict set free $master [cells_of_master $master] }
set row_y [expr {$edge_margin + $macro_halo}]
foreach row $memory_rows {
    set x [expr {$bay_width + $memory_gap}]
    set row_height 0
    foreach master $row {
        set inst [lindex [dict get $free $master] 0]
        dict set free $master [lrange [dict get $free $master] 1 end]
        place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
        set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $memory_gap}]
        set row_height [expr {max($row_height, [microns [[$inst getMaster] getHeight]])}]
    }
    if {$x - $memory_gap > $arm_width - 2 * $macro_halo} { error "memory row runs into u_inflate3" }
    set row_y [expr {$row_y + $row_height + $memory_gap}]
}
dict for {master left} $free {
    if {[llength $left]} { error "[llength $left] $master left unplaced" }
}
