name,figure,value
feed_merger,bench_descriptor_latency_cycles,19
feed_merger,cell_area_um2,18071.6
feed_merger,core_area_um2,426453
feed_merger,die_area_um2,429549
feed_merger,excepted_endpoints,10986
feed_merger,exceptions,11
feed_merger,hold_slack_ns,0.007013
feed_merger,max_delays_ns,0.851
feed_merger,period_ns,0.851
feed_merger,power_mw,457.797
feed_merger,setup_slack_ns,0.002115
feed_merger,synth_cells,75305
feed_merger,timed_endpoints,188219
feed_merger,wire_length_um,1.51162e+06
feed_merger-eco,bench_descriptor_latency_cycles,19
feed_merger-eco,cell_area_um2,18071.6
feed_merger-eco,core_area_um2,426453
feed_merger-eco,die_area_um2,429549
feed_merger-eco,excepted_endpoints,10986
feed_merger-eco,exceptions,11
feed_merger-eco,hold_slack_ns,0.007013
feed_merger-eco,max_delays_ns,0.851
feed_merger-eco,period_ns,0.851
feed_merger-eco,power_mw,457.816
feed_merger-eco,setup_slack_ns,0.002115
feed_merger-eco,synth_cells,75305
feed_merger-eco,timed_endpoints,188231
feed_merger-eco,wire_length_um,1.51162e+06
inflate,bench_codes_per_cycle,1
inflate,bench_copy_bytes_per_cycle,16
inflate,bench_copy_width_bytes,16
inflate,cell_area_um2,13001.6
inflate,copy_efficiency,1
inflate,core_area_um2,42561.9
inflate,die_area_um2,43013.9
inflate,excepted_endpoints,0
inflate,exceptions,4
inflate,hold_slack_ns,0.009909
inflate,period_ns,0.851
inflate,power_mw,92.1558
inflate,setup_slack_ns,0.035416
inflate,synth_cells,80115
inflate,timed_endpoints,69262
inflate,wire_length_um,792110
inflate-eco,bench_codes_per_cycle,1
inflate-eco,bench_codes_per_cycle_marked,1
inflate-eco,bench_copy_bytes_per_cycle,16
inflate-eco,bench_copy_width_bytes,16
inflate-eco,cell_area_um2,13003.5
inflate-eco,copy_efficiency,1
inflate-eco,core_area_um2,42561.9
inflate-eco,die_area_um2,43013.9
inflate-eco,excepted_endpoints,0
inflate-eco,exceptions,4
inflate-eco,hold_slack_ns,0.009909
inflate-eco,period_ns,0.851
inflate-eco,power_mw,92.1602
inflate-eco,setup_slack_ns,0.035416
inflate-eco,synth_cells,80238
inflate-eco,timed_endpoints,69270
inflate-eco,wire_length_um,792492
