name,figure,value
kottayam_str,bench_burst_cycles,32
kottayam_str,bench_power_end_ns,143450
kottayam_str,bench_power_start_ns,103360
kottayam_str,cell_area_um2,813120
kottayam_str,core_area_um2,4.08871e+06
kottayam_str,die_area_um2,4.15154e+06
kottayam_str,excepted_endpoints,13916
kottayam_str,exceptions,11
kottayam_str,hold_slack_ns,0.09735
kottayam_str,max_delays_ns,48.7
kottayam_str,period_ns,8.7
kottayam_str,power_mw,44.2247
kottayam_str,setup_slack_ns,0.068855
kottayam_str,synth_cells,36085
kottayam_str,timed_endpoints,65888
kottayam_str,wire_length_um,3.66889e+06
kottayam_str_125,bench_burst_cycles,32
kottayam_str_125,bench_power_end_ns,131908
kottayam_str_125,bench_power_start_ns,95044
kottayam_str_125,cell_area_um2,818681
kottayam_str_125,core_area_um2,4.08871e+06
kottayam_str_125,die_area_um2,4.15154e+06
kottayam_str_125,excepted_endpoints,14036
kottayam_str_125,exceptions,11
kottayam_str_125,hold_slack_ns,0.028783
kottayam_str_125,max_delays_ns,48
kottayam_str_125,period_ns,8
kottayam_str_125,power_mw,48.5288
kottayam_str_125,setup_slack_ns,0.259124
kottayam_str_125,synth_cells,36217
kottayam_str_125,timed_endpoints,66208
kottayam_str_125,wire_length_um,3.73501e+06
kottayam_str_t8,bench_burst_cycles,32
kottayam_str_t8,bench_power_end_ns,144694
kottayam_str_t8,bench_power_start_ns,104604
kottayam_str_t8,cell_area_um2,886367
kottayam_str_t8,core_area_um2,4.59227e+06
kottayam_str_t8,die_area_um2,4.65883e+06
kottayam_str_t8,excepted_endpoints,14658
kottayam_str_t8,exceptions,11
kottayam_str_t8,hold_slack_ns,0.110692
kottayam_str_t8,max_delays_ns,48.7
kottayam_str_t8,period_ns,8.7
kottayam_str_t8,power_mw,48.2661
kottayam_str_t8,setup_slack_ns,0.451013
kottayam_str_t8,synth_cells,40847
kottayam_str_t8,timed_endpoints,70084
kottayam_str_t8,wire_length_um,3.98758e+06
