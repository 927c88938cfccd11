name,figure,value
redbud_fss,bench_cycles,21692
redbud_fss,bench_lookup_interval_cycles,2
redbud_fss,bench_lookup_latency_cycles,7
redbud_fss,bench_update_interval_cycles,4
redbud_fss,cell_area_um2,8727.66
redbud_fss,core_area_um2,47186
redbud_fss,die_area_um2,47309.2
redbud_fss,excepted_endpoints,4572
redbud_fss,exceptions,10
redbud_fss,hold_slack_ns,0.004573
redbud_fss,max_delays_ns,10.769
redbud_fss,period_ns,0.769
redbud_fss,power_mw,142.842
redbud_fss,setup_slack_ns,0.079187
redbud_fss,synth_cells,39553
redbud_fss,timed_endpoints,48653
redbud_fss,wire_length_um,524072
