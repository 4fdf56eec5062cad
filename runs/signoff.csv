name,figure,value
fuxin_sd,bench_busy_from_ns,5084.5
fuxin_sd,bench_busy_to_ns,6600.5
fuxin_sd,bench_cycles,12414
fuxin_sd,bench_re_per_us,250
fuxin_sd,cell_area_um2,30719.6
fuxin_sd,core_area_um2,69285.9
fuxin_sd,die_area_um2,71625.7
fuxin_sd,excepted_endpoints,8
fuxin_sd,exceptions,8
fuxin_sd,hold_slack_ns,0.000139
fuxin_sd,max_delays_ns,8
fuxin_sd,period_ns,1
fuxin_sd,power_mw,80.8122
fuxin_sd,setup_slack_ns,0.007822
fuxin_sd,synth_cells,218136
fuxin_sd,timed_endpoints,117834
fuxin_sd,wire_length_um,1.20469e+06
