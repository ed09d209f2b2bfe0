# gatesyn synthesis of one level, driven by the variables that tools/tools.mk exports

proc words {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
    return $default
}

set_thread_count [words SYNTH_THREADS 4]

# libraries, slow corner first
foreach lib [words SYNTH_LIBS] { read_liberty $lib }
read_lef -tech [words TECH_LEF]
foreach lef [words SYNTH_LEFS] { read_lef -library $lef }
set_dont_use [words SYNTH_DONT_USE]

# registers stay as written, so that scan and equivalence see every one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options [list -top [words SYNTH_TOP]]
foreach box [words SYNTH_BLACKBOXES] { lappend options -blackbox $box }
foreach parameter [words SYNTH_PARAMETERS] { lappend options -parameter $parameter }
foreach dir [words SYNTH_INCLUDES] { lappend options -include $dir }
read_rtl {*}$options {*}[words SYNTH_FILES]
link_design [words SYNTH_TOP]

read_sdc -read_dir /opt/signoff [words SYNTH_SDC]

# the layout buffers the ports itself
set_layout_estimate -port_buffer BUFx4_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

synthesize -effort [words SYNTH_EFFORT medium]

report_results
report_cell_usage
write_netlist [words SYNTH_NETLIST]
