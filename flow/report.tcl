# Stage reports: timing at the slow corner, failing paths by unit, cells and area

# A unit is the first two levels of hierarchy of a register, or a port without its index.
proc unit_of {pin_name} {
    set parts [split $pin_name /]
    if {[llength $parts] < 2} {
        regsub {\[.*$} $pin_name {} port
        return "port $port"
    }
    set levels [split [lindex $parts 0] .]
    if {[llength $levels] > 2} {
        return [join [lrange $levels 0 1] .]
    }
    if {[llength $levels] == 2} {
        return [lindex $levels 0]
    }
    regsub {(\$|_reg|\[).*$} [lindex $levels 0] {} head
    return $head
}

proc failing_by_unit {file count} {
    set out [open $file w]
    set units [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -slack_max 0 -sort_by_slack] {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set unit "[unit_of $start] -> [unit_of $end]"
        dict lappend units $unit $slack
    }
    puts $out [format "%-60s %8s %10s" "unit (start -> end)" "paths" "worst ps"]
    dict for {unit slacks} $units {
        puts $out [format "%-60s %8d %10.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
    close $out
}

proc stage_reports {stage} {
    global results
    set prefix $results/reports/$stage
    file mkdir $results/reports
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.setup.rpt
    report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $prefix.setup_ends.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
    set summary [open $prefix.summary.txt w]
    foreach corner $::corners {
        puts $summary "corner $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
            tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
            hold wns [format %.1f [worst_slack -min -corner $corner]] ps"
    }
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts $summary "placed cells $cells (taps, fillers and macros left out)"
    puts $summary "cell area [format %.1f $area] um2"
    close $summary
    report_design_area
    report_tns
    report_wns
    failing_by_unit $prefix.failing_units.txt 2000
}

# Clock arrival at every macro's clock pin against the mean of the registers, at the slow corner:
# an SRAM on the register tree comes within the tree's skew of that mean.
proc macro_clock_report {file clock} {
    set out [open $file w]
    set mean [mean_clock_arrival $clock slow]
    puts $out [format "registers of %s: mean arrival %.1f ps at the slow corner" $clock $mean]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match -nocase clk [[$iterm getMTerm] getName]]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                puts $out [format "%-50s %-20s %8.1f ps  %+7.1f ps from the mean" [$inst getName] \
                    [$master getName] [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
            } else {
                puts $out "[$inst getName] no arrival read"
            }
        }
    }
    close $out
}
