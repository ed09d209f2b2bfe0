# Pins of the feed merger: each ingress on the notch's inner edges beside its partition's ingress
# pins, all else on the west edge beside the merger

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# Spreads ports evenly over a stretch of one edge, on the layer that runs across it, each on a
# track of that layer, since the router keeps wires there on the tracks.
proc spread_pins {ports layer fixed_axis fixed begin end} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    if {$fixed_axis eq "x"} {
        lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
        lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set count [llength $ports]
    set step [expr {($end - $begin) / max(1, $count)}]
    set at [expr {$begin + $step / 2}]
    foreach port $ports {
        set track [expr {[microns $origin] + round(([dbu $at] - $origin) / double($pitch)) * [microns $pitch]}]
        if {$fixed_axis eq "x"} {
            place_pin -pin_name $port -layer $layer -location [list $fixed $track]
        } else {
            place_pin -pin_name $port -layer $layer -location [list $track $fixed]
        }
        set at [expr {$at + $step}]
    }
}

# The partitions' ingress pins span their east edge from 80% to 98% of its height.
proc ingress_ports {k} {
    port_names [list s_axis_in${k}_*]
}

# The notch is outside the die, and the router's checker takes it for a wide obstruction, so a
# pin there ends two M4 pitches short of the edge, clear of the wide-metal spacing (0.072 um).
# A pin is centred on its location.
set notch_pin_inset [expr {0.042 + 0.096}]

foreach k {0 1 2} {
    set box [[[ord::get_db_block] findInst u_inflate$k] getBBox]
    set low [microns [$box yMin]]
    spread_pins [ingress_ports $k] $pin_layer_horizontal x [expr {$arm_width - $notch_pin_inset}] \
        [expr {$low + 0.80 * $partition_height}] [expr {$low + 0.98 * $partition_height}]
}

# u_inflate3 has its ingress pins at its north-east corner, which lies below the notch's south edge
set corner_x [expr {$arm_width + $partition_width}]
spread_pins [ingress_ports 3] $pin_layer_vertical y [expr {$south_height - $notch_pin_inset}] \
    [expr {$corner_x - 40.0}] [expr {$die_width - $edge_margin - 1.0}]

proc west_span {low high} {
    format "%.2f-%.2f" $low $high
}
set_io_pin_constraint -region left:[west_span 4 [expr {$south_height - 4}]] \
    -pin_names [port_names {m_axis_dma_*}]
set_io_pin_constraint -region left:[west_span $south_height [expr {$south_height + 40}]] \
    -pin_names [port_names {s_axil_* clk rst_n axil_clk axil_rst_n}]
set_io_pin_constraint -region left:[west_span [expr {$south_height + 44}] [expr {$south_height + 200}]] \
    -pin_names [port_names {scan_* test_mode}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# the reset stages start at the rst_n port, so they follow the pins
source $flow_dir/$design/stages.tcl
