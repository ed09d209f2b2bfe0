# Runs the synthesis script given as the first word with -stages added to its synthesize call,
# so that the settings stay those of the flow. The stages guide eqcheck and leave the netlist as
# it is.

rename synthesize flow_synthesize
proc synthesize {args} { flow_synthesize {*}$args -stages $::env(EQC_STAGES) }
source [lindex $argv 0]
