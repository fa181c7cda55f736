name,figure,value
insch_ecmp,bench_cycles,9608
insch_ecmp,bench_latency_cycles,16
insch_ecmp,bench_lookup_rate_gps,1.2005
insch_ecmp,cell_area_um2,5396.17
insch_ecmp,core_area_um2,14927.6
insch_ecmp,die_area_um2,16070.7
insch_ecmp,excepted_endpoints,0
insch_ecmp,exceptions,2
insch_ecmp,hold_slack_ns,0.006475
insch_ecmp,period_ns,0.833
insch_ecmp,power_mw,69.9156
insch_ecmp,setup_slack_ns,0.026627
insch_ecmp,synth_cells,26644
insch_ecmp,timed_endpoints,30900
insch_ecmp,wire_length_um,269342
insch_ecmp_eco,bench_cycles,9608
insch_ecmp_eco,bench_latency_cycles,16
insch_ecmp_eco,bench_lookup_rate_gps,1.2005
insch_ecmp_eco,cell_area_um2,5414.46
insch_ecmp_eco,core_area_um2,14927.6
insch_ecmp_eco,die_area_um2,16070.7
insch_ecmp_eco,eco_cells_pct,1.06068
insch_ecmp_eco,excepted_endpoints,0
insch_ecmp_eco,exceptions,2
insch_ecmp_eco,hold_slack_ns,0.005049
insch_ecmp_eco,period_ns,0.833
insch_ecmp_eco,power_mw,69.9811
insch_ecmp_eco,setup_slack_ns,0.026548
insch_ecmp_eco,synth_cells,33469
insch_ecmp_eco,timed_endpoints,30900
insch_ecmp_eco,wire_length_um,270659
insch_ecmp_meco,bench_cycles,10456
insch_ecmp_meco,bench_latency_cycles,16
insch_ecmp_meco,bench_lookup_rate_gps,1.2005
insch_ecmp_meco,cell_area_um2,5414.46
insch_ecmp_meco,core_area_um2,14927.6
insch_ecmp_meco,die_area_um2,16070.7
insch_ecmp_meco,excepted_endpoints,0
insch_ecmp_meco,exceptions,2
insch_ecmp_meco,hold_slack_ns,0.005079
insch_ecmp_meco,period_ns,0.833
insch_ecmp_meco,power_mw,69.2928
insch_ecmp_meco,setup_slack_ns,0.026549
insch_ecmp_meco,synth_cells,26695
insch_ecmp_meco,timed_endpoints,30900
insch_ecmp_meco,wire_length_um,270905
