name,figure,value
kottayam_str,bench_burst_cycles,32
kottayam_str,bench_power_end_ns,143450
kottayam_str,bench_power_start_ns,103360
kottayam_str,cell_area_um2,824202
kottayam_str,core_area_um2,4.08871e+06
kottayam_str,die_area_um2,4.15154e+06
kottayam_str,excepted_endpoints,13894
kottayam_str,exceptions,11
kottayam_str,hold_slack_ns,0.110449
kottayam_str,max_delays_ns,48.7
kottayam_str,period_ns,8.7
kottayam_str,power_mw,44.3904
kottayam_str,setup_slack_ns,0.235281
kottayam_str,synth_cells,35873
kottayam_str,timed_endpoints,65809
kottayam_str,wire_length_um,3.8024e+06
kottayam_str_125,bench_burst_cycles,32
kottayam_str_125,bench_power_end_ns,131908
kottayam_str_125,bench_power_start_ns,95044
kottayam_str_125,cell_area_um2,811957
kottayam_str_125,core_area_um2,4.08871e+06
kottayam_str_125,die_area_um2,4.15154e+06
kottayam_str_125,excepted_endpoints,14014
kottayam_str_125,exceptions,11
kottayam_str_125,hold_slack_ns,0.1077
kottayam_str_125,max_delays_ns,48
kottayam_str_125,period_ns,8
kottayam_str_125,power_mw,47.3371
kottayam_str_125,setup_slack_ns,0.109187
kottayam_str_125,synth_cells,35955
kottayam_str_125,timed_endpoints,66129
kottayam_str_125,wire_length_um,3.54518e+06
kottayam_str_t8,bench_burst_cycles,32
kottayam_str_t8,bench_power_end_ns,144694
kottayam_str_t8,bench_power_start_ns,104604
kottayam_str_t8,cell_area_um2,895223
kottayam_str_t8,core_area_um2,4.59227e+06
kottayam_str_t8,die_area_um2,4.65883e+06
kottayam_str_t8,excepted_endpoints,14636
kottayam_str_t8,exceptions,11
kottayam_str_t8,hold_slack_ns,0.109274
kottayam_str_t8,max_delays_ns,48.7
kottayam_str_t8,period_ns,8.7
kottayam_str_t8,power_mw,48.6593
kottayam_str_t8,setup_slack_ns,0.43949
kottayam_str_t8,synth_cells,40995
kottayam_str_t8,timed_endpoints,70005
kottayam_str_t8,wire_length_um,3.95607e+06
