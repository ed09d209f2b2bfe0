# The router's own commands that the layout stages call, under names of the project's (flow/*.tcl)

# clock tree evened out again on the global routes
proc repair_routed_clocks {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

proc set_layout_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# setup and hold repair on the extracted wires of the routed layout
proc repair_routed_paths {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

proc count_wiring_faults {} {
    return [check_wiring]
}

# last router pass after fill; returns the markers left
proc close_routing {} {
    return [finish_route]
}

proc write_level_gds {args} {
    write_gds {*}$args
}
