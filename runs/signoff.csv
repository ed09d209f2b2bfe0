name,figure,value
inflate,bench_codes_per_cycle,1
inflate,bench_copy_bytes_per_cycle,16
inflate,bench_copy_width_bytes,16
inflate,cell_area_um2,12884.3
inflate,copy_efficiency,1
inflate,core_area_um2,42561.9
inflate,die_area_um2,43013.9
inflate,excepted_endpoints,0
inflate,exceptions,4
inflate,hold_slack_ns,0.012146
inflate,period_ns,0.851
inflate,power_mw,92.0229
inflate,setup_slack_ns,0.02192
inflate,synth_cells,79529
inflate,timed_endpoints,69094
inflate,wire_length_um,806141
