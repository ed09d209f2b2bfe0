# Runs the synthesis script given as the first word with every module kept, for the cell count
# of each unit. Each module is built on its own, so every cell belongs to exactly one unit, and
# the total comes out up to about 1% above the flow's flat netlist, which optimizes across the borders.

rename link_design flow_link_design
proc link_design {args} {
    set_keep_hierarchy -all
    flow_link_design {*}$args
}
source [lindex $argv 0]
