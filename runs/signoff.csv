name,figure,value
insch_ecmp,bench_cycles,9608
insch_ecmp,bench_latency_cycles,16
insch_ecmp,bench_lookup_rate_gps,1.2005
insch_ecmp,cell_area_um2,5361.27
insch_ecmp,core_area_um2,14927.6
insch_ecmp,die_area_um2,16070.7
insch_ecmp,excepted_endpoints,0
insch_ecmp,exceptions,2
insch_ecmp,hold_slack_ns,0.006304
insch_ecmp,period_ns,0.833
insch_ecmp,power_mw,69.8881
insch_ecmp,setup_slack_ns,0.027329
insch_ecmp,synth_cells,26644
insch_ecmp,timed_endpoints,30844
insch_ecmp,wire_length_um,270551
insch_ecmp_eco,bench_cycles,9608
insch_ecmp_eco,bench_latency_cycles,16
insch_ecmp_eco,bench_lookup_rate_gps,1.2005
insch_ecmp_eco,cell_area_um2,5366.36
insch_ecmp_eco,core_area_um2,14927.6
insch_ecmp_eco,die_area_um2,16070.7
insch_ecmp_eco,eco_cells_pct,0.584936
insch_ecmp_eco,excepted_endpoints,0
insch_ecmp_eco,exceptions,2
insch_ecmp_eco,hold_slack_ns,0.0051
insch_ecmp_eco,period_ns,0.833
insch_ecmp_eco,power_mw,69.9121
insch_ecmp_eco,setup_slack_ns,0.027329
insch_ecmp_eco,synth_cells,33166
insch_ecmp_eco,timed_endpoints,30844
insch_ecmp_eco,wire_length_um,270632
