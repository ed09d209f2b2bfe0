# Endpoints that each timing exception of a level's SDC covers in one mode, counted with OpenSTA
# on the routed netlist. This counts; it judges nothing.

set repo_root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(COUNT_LEVEL)
set mode $::env(COUNT_MODE)
set platform $::env(PLATFORM_DIR)
set netlist $::env(COUNT_NETLIST)
set out_file $::env(COUNT_OUT)

if {$level ni {inflate feed_merger}} { error "exception_endpoints: unknown level $level" }
if {$mode ni {func shift capture flow}} { error "exception_endpoints: unknown mode $mode" }
if {![file readable $netlist]} { error "exception_endpoints: can't read $netlist" }

# libraries of the slow corner, the macros and, at the top, the partition's timing view
set lib_dir $platform/lib/NLDM
foreach flavor $::env(FLOW_VT) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
if {$level eq "inflate"} {
    set macros {fakeram7_64x256 fakeram7_256x32}
} else {
    set macros {fakeram_256x128 fakeram7_256x256}
    if {![file readable $::env(COUNT_BLOCK_LIB)]} { error "exception_endpoints: can't read $::env(COUNT_BLOCK_LIB)" }
    read_liberty $::env(COUNT_BLOCK_LIB)
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }

read_verilog $netlist
if {![link_design -no_black_boxes $level]} { error "exception_endpoints: $level does not link" }

# Every exception command is recorded with its line as the SDC runs. The SDC is sourced rather
# than read with read_sdc, because only source keeps the line numbers.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
    set_disable_timing set_clock_groups}
set exceptions {}
proc record_exception {command_words operation} {
    set line 0
    for {set depth [info frame]} {$depth > 0} {incr depth -1} {
        set frame [info frame $depth]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
                && [file tail [dict get $frame file]] eq "$::level.sdc"} {
            set line [dict get $frame line]
            break
        }
    }
    lappend ::exceptions [list [lindex $command_words 0] $line [lrange $command_words 1 end]]
}
foreach command $exception_commands {
    trace add execution $command enter record_exception
}

if {$mode eq "flow"} {
    set ::env(FLOW_MODE) flow
    unset -nocomplain ::env(SIGNOFF_MODE)
} else {
    set ::env(SIGNOFF_MODE) $mode
}
# the budgets' reference pins need no clock tree for a count of endpoints
set clock_tree_built 0
source $repo_root/constraints/$level.sdc
foreach command $exception_commands {
    trace remove execution $command enter record_exception
}

# Option words of an exception and the objects they name
proc option {arguments name} {
    set at [lsearch -exact $arguments $name]
    if {$at < 0} { return {} }
    return [lindex $arguments $at+1]
}

proc flags {arguments} {
    lmap word $arguments { if {$word in {-setup -hold -end -start -ignore_clock_latency}} { set word } else continue }
}

proc names {objects} {
    set all [lmap object $objects { get_full_name $object }]
    if {[llength $all] > 4} { return "[join [lrange $all 0 1] { }] .. [lindex $all end] ([llength $all])" }
    return [join $all { }]
}

# Pins that an exception names: a port stands for its own pin
proc object_pins {objects} {
    set pins {}
    foreach object $objects {
        if {[string match *_p_Port $object]} {
            lappend pins [sta::find_pin [get_full_name $object]]
        } elseif {[string match *_p_Pin $object]} {
            lappend pins $object
        } else {
            error "exception_endpoints: can't count from or to $object"
        }
    }
    return $pins
}

# Endpoints that a path from the pins reaches, through every enabled arc and no constant. This
# follows the timing graph instead of listing paths, because find_timing_paths stopped at 7,938
# of the 29,571 scan enable pins in the capture mode.
proc fanout_endpoints {pins} {
    lmap pin [sta::find_fanout_pins $pins 1 1 0 0 0 0] { get_full_name $pin }
}

proc reached {pin} {
    expr {[llength [sta::find_fanin_pins [list $pin] 1 1 0 0 0 0]] > 0}
}

proc covered {from to} {
    if {$from ne ""} {
        set found [fanout_endpoints [object_pins $from]]
        if {$to eq ""} { return [llength $found] }
        set ends [lmap pin [object_pins $to] { get_full_name $pin }]
        return [llength [lmap name $found { if {$name in $ends} { set name } else continue }]]
    }
    return [llength [lmap pin [object_pins $to] { if {[reached $pin]} { set pin } else continue }]]
}

set out [open $out_file w]
puts $out "# level $level, mode $mode, netlist $netlist"
puts $out "# timed endpoints [sta::endpoint_count]"
puts $out [join {level mode line command options objects endpoints} \t]

# Case analysis is counted by the endpoints behind the held pin, with the constant taken off
# for that count alone.
foreach exception $exceptions {
    lassign $exception command line arguments
    set from [option $arguments -from]
    set to [option $arguments -to]
    set options [flags $arguments]
    switch $command {
        set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
            set count [covered $from $to]
            set objects [string trim "[expr {$from ne {} ? "from [names $from]" : {}}] [expr {$to ne {} ? "to [names $to]" : {}}]"]
        }
        set_case_analysis {
            lassign $arguments value pins
            unset_case_analysis $pins
            set count [covered $pins ""]
            set_case_analysis $value $pins
            lappend options "value $value"
            set objects [names $pins]
        }
        default {
            set count ""
            set objects $arguments
        }
    }
    puts $out [join [list $level $mode $line $command [join $options { }] $objects $count] \t]
    flush $out
}
close $out
puts "exception_endpoints: wrote $out_file"
