# Picture of a placed level, in OpenROAD's GUI without a display

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(FLOW_DESIGN)
set platform $::env(PLATFORM_DIR)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach lef [glob $platform/lef/fakeram*.lef] { read_lef $lef }
if {[info exists ::env(FLOW_BLOCK_ABSTRACT)] && $design ne "inflate"} {
    read_lef $::env(FLOW_BLOCK_ABSTRACT)/inflate.lef
}
read_def $::env(FLOW_DEF)

# Supply wires hide the cells. A placed level shows the placement density, a routed one its
# signal wires over the cells.
if {[env_or FLOW_PICTURE_KIND placement] eq "placement"} {
    save_image -width 500 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Placement Density} true} \
        $::env(FLOW_PICTURE)
} else {
    save_image -width 700 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $::env(FLOW_PICTURE)
}
