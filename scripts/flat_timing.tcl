# Flat timing of the top with the partition's netlist under each of its four copies

set repo_root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set parasitics $::env(FLAT_PARASITICS)
set summary_file $::env(FLAT_SUMMARY)
set partitions {u_inflate0 u_inflate1 u_inflate2 u_inflate3}
set path_count 10

if {$corner ni {slow fast}} { error "flat_timing: corner $corner is neither slow nor fast" }
if {$parasitics ni {estimated extracted}} { error "flat_timing: parasitics $parasitics unknown" }
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
    if {![file readable $file]} { error "flat_timing: can't read $file" }
}

# Libraries of one corner, with the macros of both levels and no abstract of the partition
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach flavor $::env(FLOW_VT) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes feed_merger]} {
    error "flat_timing: feed_merger does not link; every cell needs a library or the partition's netlist"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# Behind the built trees the port budgets count from the registers' mean clock arrival, as in the
# flow and in sign-off, so the SDC must know that the trees stand before it is read.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
read_sdc $repo_root/constraints/feed_merger.sdc


# The placed layouts have no clock tree yet, so their clocks stay ideal
if {$parasitics eq "extracted"} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}

# Summary
proc ps {value} { format %.1f $value }

# Paths through the partitions' pins, register to register apart from those that start or end
# at a top port (mostly the scan pins), since the second kind depends on the port budgets.
proc crossing_paths {out delay pins label} {
    global path_count
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1000 \
                  -endpoint_path_count 1 -sort_by_slack]
    set lists [dict create registers {} ports {}]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set kind [expr {[string first / $start] < 0 || [string first / $finish] < 0 ? "ports" : "registers"}]
        if {[llength [dict get $lists $kind]] < $path_count} {
            dict lappend lists $kind [format "  %8s  %s  %s" [ps [get_property $end slack]] $start $finish]
        }
    }
    foreach {kind title} {registers "register to register" ports "from or to a top port"} {
        puts $out ""
        puts $out "Worst $delay paths $label, $title (slack in ps, startpoint, endpoint):"
        if {[llength [dict get $lists $kind]] == 0} {
            puts $out "  none found"
        }
        foreach line [dict get $lists $kind] { puts $out $line }
    }
}

set into_pins {}
set out_pins {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin direction] eq "input"} { lappend into_pins $pin } else { lappend out_pins $pin }
    }
}
if {[llength $into_pins] == 0 || [llength $out_pins] == 0} {
    error "flat_timing: the partitions have no pins; is the partition netlist linked under them?"
}

set out [open $summary_file w]
puts $out "Flat timing of feed_merger, corner $corner, mode $mode"
if {$parasitics eq "estimated"} {
    puts $out "ESTIMATED parasitics from placement (the fallback until SPEF exists), clocks $clocks"
} else {
    puts $out "Extracted parasitics, clocks $clocks"
}
puts $out "Top netlist: $::env(FLAT_TOP_NETLIST)"
puts $out "Partition netlist: $::env(FLAT_PARTITION_NETLIST), under [join $partitions {, }]"
puts $out "Top SPEF: $::env(FLAT_TOP_SPEF)"
puts $out "Partition SPEF: $::env(FLAT_PARTITION_SPEF)"
puts $out ""
puts $out [format "%-6s %10s %12s" check "WNS (ps)" "TNS (ps)"]
puts $out [format "%-6s %10s %12s" setup [ps [worst_slack -max]] [ps [total_negative_slack -max]]]
puts $out [format "%-6s %10s %12s" hold [ps [worst_slack -min]] [ps [total_negative_slack -min]]]
foreach {delay check} {max setup min hold} {
    set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$end ne ""} {
        puts $out [format "worst %-5s path: %s  %s" $check [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]]]
    }
}

# Tie cells, unloaded adder outputs and unused ports have no parasitics. Far more than that
# means that a SPEF does not belong to its netlist.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: unparsed annotation report: $annotation"
}
set nets [llength [get_nets -hierarchical *]]
puts $out ""
puts $out "Parasitics: $unannotated of $nets nets without, $partial in part"
if {$unannotated + $partial > 0.01 * $nets} {
    close $out
    error "flat_timing: $unannotated of $nets nets have no parasitics; does each SPEF match its netlist?"
}
crossing_paths $out max $into_pins "into a partition"
crossing_paths $out max $out_pins "out of a partition"
crossing_paths $out min $into_pins "into a partition"
crossing_paths $out min $out_pins "out of a partition"
close $out

# The worst crossing path of each side in full, for the log
report_checks -path_delay max -through [concat $into_pins $out_pins] -format full_clock -digits 1
report_checks -path_delay min -through [concat $into_pins $out_pins] -format full_clock -digits 1
report_parasitic_annotation -report_unannotated
puts "flat_timing: wrote $summary_file"
