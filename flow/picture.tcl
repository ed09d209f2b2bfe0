# Picture of a placed level, in OpenROAD's GUI without a display

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(FLOW_DESIGN)
set platform $::env(PLATFORM_DIR)


read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach lef [glob $platform/lef/fakeram*.lef] { read_lef $lef }
if {[info exists ::env(FLOW_BLOCK_ABSTRACT)] && $design ne "inflate"} {
    read_lef $::env(FLOW_BLOCK_ABSTRACT)/inflate.lef
}
read_def $::env(FLOW_DEF)

# supply wires hide the cells, and the density map shows where the placer packed them
save_image -width 500 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(FLOW_PICTURE)
