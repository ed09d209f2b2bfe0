# Netlist of a layout database, and its parasitics estimated from placement, for the own layout checks

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_physical
read_libraries
read_db $::env(CHECK_DB)

# taps, fill and decaps have no function and no simulation model
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(CHECK_NETLIST)

if {[env_or CHECK_SPEF ""] ne ""} {
    set_wire_values
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
