# Scan chains of the top: 16 a partition, partition k on chains 16k to 16k+15, then the top's own
# flops on the last chains

# The port or cell pin that drives a net, looking back through buffers.
proc source_through_buffers {net} {
    if {[llength [$net getBTerms]] > 0} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [source_through_buffers [$input getNet]]
                }
            }
        }
        return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return ""
}

proc connect_partition_chains {} {
    global partition_scan_chains
    set block [ord::get_db_block]
    for {set k 0} {$k < 4} {incr k} {
        set part [$block findInst u_inflate$k]
        for {set j 0} {$j < $partition_scan_chains} {incr j} {
            set chain [expr {$k * $partition_scan_chains + $j}]
            # the RTL may already wire a partition's chains to the top's ports
            set in_net [port_net "scan_in\[$chain\]"]
            set in_term [$part findITerm "scan_in\[$j\]"]
            if {[$in_term getNet] eq "NULL" || [source_through_buffers [$in_term getNet]] ne "scan_in\[$chain\]"} {
                $in_term disconnect
                $in_term connect $in_net
            }
            set out_port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
            set out_net [$out_port getNet]
            if {$out_net eq "NULL" || [source_through_buffers $out_net] ne "u_inflate$k/scan_out\[$j\]"} {
                connect_scan_out "scan_out\[$chain\]" [net_of_output $part "scan_out\[$j\]"]
            }
        }
    }
}

# The AXI4-Lite flops get the last chain of their own, so that no chain crosses between clocks.
proc flops_of_clock {clock} {
    set block [ord::get_db_block]
    set names [lmap cell [all_registers -clock [get_clocks $clock] -cells] { get_full_name $cell }]
    set found {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

connect_partition_chains
set axil_flops [flops_of_clock axil_clk]
set core_flops [flops_of_clock clk]
set last_chain [expr {$scan_first_chain + $scan_chains - 1}]
scan_stitch $core_flops $scan_first_chain [expr {$scan_chains - 1}] $scan_chain_limit $results/scan_chains.txt
scan_stitch $axil_flops $last_chain 1 $scan_chain_limit $results/scan_chains.txt
set stitched [expr {[llength $axil_flops] + [llength $core_flops]}]
if {$stitched != [llength [scan_flops]]} {
    error "[llength [scan_flops]] scan flops, but $stitched of them on clk or axil_clk"
}
