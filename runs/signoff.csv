name,figure,value
kottayam_str,bench_burst_cycles,32
kottayam_str,bench_power_end_ns,143450
kottayam_str,bench_power_start_ns,103360
kottayam_str,cell_area_um2,813120
kottayam_str,core_area_um2,4.08871e+06
kottayam_str,die_area_um2,4.15154e+06
kottayam_str,excepted_endpoints,13916
kottayam_str,exceptions,11
kottayam_str,hold_slack_ns,0.097822
kottayam_str,max_delays_ns,48.7
kottayam_str,period_ns,8.7
kottayam_str,power_mw,44.2186
kottayam_str,setup_slack_ns,0.068918
kottayam_str,synth_cells,36063
kottayam_str,timed_endpoints,65888
kottayam_str,wire_length_um,3.66505e+06
