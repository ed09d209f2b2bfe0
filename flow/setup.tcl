# Libraries, design and wire settings shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set repo_root [file dirname $flow_dir]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

source [file join $flow_dir $design settings.tcl]
source [file join $repo_root tools layout_hooks.tcl]

set corners [env_or FLOW_CORNERS {slow fast}]
set threshold_flavors [env_or FLOW_VT {RVT LVT}]
set_thread_count [env_or FLOW_THREADS 8]

# Liberty of one corner: every flavour's cells, then the macros' single views
proc corner_libraries {corner} {
    global platform threshold_flavors macro_masters block_views
    set tag [dict get {slow SS fast FF typical TT} $corner]
    set lib_dir $platform/lib/NLDM
    set files {}
    foreach flavor $threshold_flavors {
        lappend files \
            $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
    foreach master $macro_masters { lappend files $lib_dir/$master.lib }
    foreach {block views} $block_views { lappend files [dict get $views $corner] }
    return $files
}

proc read_libraries {} {
    global corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
    }
}

proc read_physical {} {
    global platform threshold_flavors macro_masters block_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    set cell_lef [dict create RVT R LVT L SLVT SL]
    foreach flavor $threshold_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_[dict get $cell_lef $flavor]_1x_220121a.lef
    }
    foreach master $macro_masters { read_lef $platform/lef/$master.lef }
    foreach {block views} $block_views { read_lef [dict get $views lef] }
}

# Parasitic estimates: the platform's layer values, clock wires on M5 and the upper layers that
# the platform leaves without resistance
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
    set_wire_rc -clock -layer M5
}

# Behind a built tree the SDC's port budgets count from the registers' mean clock arrival, so
# the SDC is read again once the tree stands.
proc read_constraints {} {
    global repo_root design
    set ::env(FLOW_MODE) flow
    read_sdc $repo_root/constraints/$design.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# A stage starts from the previous stage's database
proc load_stage {name} {
    global results
    read_physical
    read_libraries
    read_db $results/$name.odb
    set ::clock_tree_built [expr {$name in {cts global_route detail_route}}]
    read_constraints
    set_wire_values
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

proc cells_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
