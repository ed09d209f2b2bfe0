# Scan chains of the inflate partition: all its scan flops on scan_in/scan_out[15:0]

scan_stitch [scan_flops] 0 $scan_chains $scan_chain_limit $results/scan_chains.txt
