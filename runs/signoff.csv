name,figure,value
orrisroot_tbm,bench_cycles,27572
orrisroot_tbm,bench_grant_latency_cycles,32
orrisroot_tbm,bench_large_ingress_permille,1000
orrisroot_tbm,bench_small_lane_permille,1138
orrisroot_tbm,bench_small_lane_with_ingress_permille,945
orrisroot_tbm,cell_area_um2,17186.7
orrisroot_tbm,core_area_um2,83329.9
orrisroot_tbm,die_area_um2,85102.9
orrisroot_tbm,excepted_endpoints,28515
orrisroot_tbm,exceptions,16
orrisroot_tbm,hold_slack_ns,0.010239
orrisroot_tbm,max_delays_ns,18.9042
orrisroot_tbm,period_ns,0.904224
orrisroot_tbm,power_mw,163.691
orrisroot_tbm,setup_slack_ns,0.024671
orrisroot_tbm,synth_cells,96857
orrisroot_tbm,timed_endpoints,97058
orrisroot_tbm,wire_length_um,2.04215e+06
