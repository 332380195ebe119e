name,figure,value
orrisroot_tbm,bench_cycles,27572
orrisroot_tbm,bench_grant_latency_cycles,32
orrisroot_tbm,bench_large_ingress_permille,1000
orrisroot_tbm,bench_small_lane_permille,1138
orrisroot_tbm,bench_small_lane_with_ingress_permille,945
orrisroot_tbm,cell_area_um2,17145.6
orrisroot_tbm,core_area_um2,83329.9
orrisroot_tbm,die_area_um2,85102.9
orrisroot_tbm,excepted_endpoints,28547
orrisroot_tbm,exceptions,16
orrisroot_tbm,hold_slack_ns,0.005478
orrisroot_tbm,max_delays_ns,18.9042
orrisroot_tbm,period_ns,0.904224
orrisroot_tbm,power_mw,166.404
orrisroot_tbm,setup_slack_ns,0.004387
orrisroot_tbm,synth_cells,97619
orrisroot_tbm,timed_endpoints,97168
orrisroot_tbm,wire_length_um,2.0935e+06
orrisroot_tbm_eco,bench_cycles,27572
orrisroot_tbm_eco,bench_grant_latency_cycles,32
orrisroot_tbm_eco,bench_large_ingress_permille,1000
orrisroot_tbm_eco,bench_small_lane_permille,1138
orrisroot_tbm_eco,bench_small_lane_with_ingress_permille,945
orrisroot_tbm_eco,cell_area_um2,17338.8
orrisroot_tbm_eco,core_area_um2,83329.9
orrisroot_tbm_eco,die_area_um2,85102.9
orrisroot_tbm_eco,excepted_endpoints,28547
orrisroot_tbm_eco,exceptions,16
orrisroot_tbm_eco,hold_slack_ns,0.0107
orrisroot_tbm_eco,instances_changed,9483
orrisroot_tbm_eco,max_delays_ns,18.9042
orrisroot_tbm_eco,period_ns,0.904224
orrisroot_tbm_eco,power_mw,166.84
orrisroot_tbm_eco,setup_slack_ns,0.003141
orrisroot_tbm_eco,synth_cells,99909
orrisroot_tbm_eco,timed_endpoints,97168
orrisroot_tbm_eco,wire_length_um,2.09858e+06
