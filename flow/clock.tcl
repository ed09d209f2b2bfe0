# Balance of a small clock tree against a related, larger one
#
# Two clocks with coinciding edges at our pins need their registers clocked together wherever
# paths join them. Buffers of the tree's own kind at the root of the early clock delay it until
# its registers' mean arrival at the slow corner is within 8 ps of the late clock's. They scale
# with voltage and temperature as the tree does, so the fast corner stays close too.

proc balance_clock {late_clock early_clock cell} {
    set port_net [get_nets -of_objects [get_ports $early_clock]]
    set added 0
    while {$added < 100} {
        set gap [expr {[mean_clock_arrival $late_clock slow] - [mean_clock_arrival $early_clock slow]}]
        if {$gap < 8.0} break
        insert_buffer -net $port_net -buffer_cell $cell \
            -buffer_name ${early_clock}_balance -net_name ${early_clock}_balance
        incr added
        estimate_parasitics {*}$::parasitics_source
    }
    foreach corner {slow fast} {
        puts [format "balance_clock: %s mean %.1f ps, %s mean %.1f ps at the %s corner, %d cells added" \
            $late_clock [mean_clock_arrival $late_clock $corner] \
            $early_clock [mean_clock_arrival $early_clock $corner] $corner $added]
    }
}
