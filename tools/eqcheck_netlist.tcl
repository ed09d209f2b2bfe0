# Netlist of a layout database for the equivalence check, run by laypnr -exit

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(EQC_MACRO_LEFS) { read_lef $lef }

read_db $::env(EQC_DB)

# taps, fillers and decaps carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend physical_only $name }
    }
}
write_verilog -remove_cells $physical_only $::env(EQC_NETLIST)
