name,figure,value
orrisroot_tbm,bench_cycles,22460
orrisroot_tbm,bench_grant_latency_cycles,16
orrisroot_tbm,bench_large_ingress_permille,1000
orrisroot_tbm,bench_small_lane_permille,1152
orrisroot_tbm,bench_small_lane_with_ingress_permille,783
orrisroot_tbm,cell_area_um2,17636.3
orrisroot_tbm,core_area_um2,80705.5
orrisroot_tbm,die_area_um2,82450.5
orrisroot_tbm,excepted_endpoints,8268
orrisroot_tbm,exceptions,15
orrisroot_tbm,hold_slack_ns,-0.258822
orrisroot_tbm,max_delays_ns,18.9042
orrisroot_tbm,period_ns,0.904224
orrisroot_tbm,power_mw,156.97
orrisroot_tbm,setup_slack_ns,-0.069068
orrisroot_tbm,synth_cells,94257
orrisroot_tbm,timed_endpoints,96688
orrisroot_tbm,wire_length_um,2.07646e+06
