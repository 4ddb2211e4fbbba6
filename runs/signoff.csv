name,figure,value
kottayam_str,bench_burst_cycles,32
kottayam_str,bench_power_end_ns,143450
kottayam_str,bench_power_start_ns,103360
kottayam_str,cell_area_um2,807829
kottayam_str,core_area_um2,4.08871e+06
kottayam_str,die_area_um2,4.15154e+06
kottayam_str,excepted_endpoints,13882
kottayam_str,exceptions,11
kottayam_str,hold_slack_ns,0.111723
kottayam_str,max_delays_ns,48.7
kottayam_str,period_ns,8.7
kottayam_str,power_mw,53.4159
kottayam_str,setup_slack_ns,0.175516
kottayam_str,synth_cells,38901
kottayam_str,timed_endpoints,64946
kottayam_str,wire_length_um,3.72093e+06
