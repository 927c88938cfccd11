name,figure,value
redbud_fss,bench_cycles,22160
redbud_fss,bench_lookup_interval_cycles,2
redbud_fss,bench_lookup_latency_cycles,7
redbud_fss,bench_update_interval_cycles,4
redbud_fss,cell_area_um2,8251.19
redbud_fss,core_area_um2,47186
redbud_fss,die_area_um2,47309.2
redbud_fss,excepted_endpoints,4384
redbud_fss,exceptions,10
redbud_fss,hold_slack_ns,0.00519
redbud_fss,max_delays_ns,10.769
redbud_fss,period_ns,0.769
redbud_fss,power_mw,82.9285
redbud_fss,setup_slack_ns,0.020283
redbud_fss,synth_cells,38508
redbud_fss,timed_endpoints,48511
redbud_fss,wire_length_um,516216
redbud_fss_eco,bench_cycles,22160
redbud_fss_eco,bench_lookup_interval_cycles,2
redbud_fss_eco,bench_lookup_latency_cycles,7
redbud_fss_eco,bench_update_interval_cycles,4
redbud_fss_eco,cell_area_um2,8727.66
redbud_fss_eco,core_area_um2,47186
redbud_fss_eco,die_area_um2,47309.2
redbud_fss_eco,excepted_endpoints,4574
redbud_fss_eco,exceptions,10
redbud_fss_eco,hold_slack_ns,0.004573
redbud_fss_eco,max_delays_ns,10.769
redbud_fss_eco,period_ns,0.769
redbud_fss_eco,power_mw,142.853
redbud_fss_eco,setup_slack_ns,0.080319
redbud_fss_eco,synth_cells,39600
redbud_fss_eco,timed_endpoints,48660
redbud_fss_eco,wire_length_um,524888
