name,figure,value
redbud_fss,bench_cycles,21190
redbud_fss,bench_lookup_interval_cycles,2
redbud_fss,bench_lookup_latency_cycles,7
redbud_fss,bench_update_interval_cycles,4
redbud_fss,cell_area_um2,8482.99
redbud_fss,core_area_um2,47186
redbud_fss,die_area_um2,47309.2
redbud_fss,excepted_endpoints,4540
redbud_fss,exceptions,10
redbud_fss,hold_slack_ns,0.007624
redbud_fss,max_delays_ns,10.943
redbud_fss,period_ns,0.943
redbud_fss,power_mw,125.821
redbud_fss,setup_slack_ns,0.133435
redbud_fss,synth_cells,36795
redbud_fss,timed_endpoints,48616
redbud_fss,wire_length_um,504209
redbud_fss_eco,bench_cycles,21380
redbud_fss_eco,bench_lookup_interval_cycles,2
redbud_fss_eco,bench_lookup_latency_cycles,7
redbud_fss_eco,bench_update_interval_cycles,4
redbud_fss_eco,cell_area_um2,8489.57
redbud_fss_eco,core_area_um2,47186
redbud_fss_eco,die_area_um2,47309.2
redbud_fss_eco,excepted_endpoints,4552
redbud_fss_eco,exceptions,10
redbud_fss_eco,hold_slack_ns,0.007622
redbud_fss_eco,max_delays_ns,10.943
redbud_fss_eco,period_ns,0.943
redbud_fss_eco,power_mw,125.791
redbud_fss_eco,setup_slack_ns,0.132789
redbud_fss_eco,synth_cells,36802
redbud_fss_eco,timed_endpoints,48640
redbud_fss_eco,wire_length_um,505144
