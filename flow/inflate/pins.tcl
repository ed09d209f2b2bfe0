# Pins of the inflate partition: ingress at the north end of the east edge, the rest on the west
# edge, the message link lowest so that it leaves toward the merger

proc edge_span {low high} {
    global core_margin core_height
    set base $core_margin
    format "%.2f-%.2f" [expr {$base + $low * $core_height}] [expr {$base + $high * $core_height}]
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

set_io_pin_constraint -region right:[edge_span 0.80 0.98] \
    -pin_names [port_names {s_axis_*}]
set_io_pin_constraint -region left:[edge_span 0.04 0.60] \
    -pin_names [port_names {link_*}]
set_io_pin_constraint -region left:[edge_span 0.62 0.70] \
    -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region left:[edge_span 0.72 0.88] \
    -pin_names [port_names {csr_*}]
set_io_pin_constraint -region left:[edge_span 0.90 0.98] \
    -pin_names [port_names {scan_* test_mode}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
