name,figure,value
vp8_me,bench_cycles_per_mb,1066.6
vp8_me,bench_latency_cycles,1200
vp8_me,cell_area_um2,1.34466e+06
vp8_me,core_area_um2,4.56289e+06
vp8_me,die_area_um2,4.6511e+06
vp8_me,excepted_endpoints,2284
vp8_me,exceptions,14
vp8_me,hold_slack_ns,0.013819
vp8_me,max_delays_ns,7.272
vp8_me,period_ns,7.272
vp8_me,power_mw,69.7824
vp8_me,setup_slack_ns,1.21215
vp8_me,synth_cells,53675
vp8_me,timed_endpoints,55180
vp8_me,wire_length_um,4.40852e+06
vp8_me_150,bench_cycles_per_mb,1066.6
vp8_me_150,bench_latency_cycles,1200
vp8_me_150,cell_area_um2,1.34466e+06
vp8_me_150,core_area_um2,4.56289e+06
vp8_me_150,die_area_um2,4.6511e+06
vp8_me_150,excepted_endpoints,2284
vp8_me_150,exceptions,14
vp8_me_150,hold_slack_ns,0.013819
vp8_me_150,max_delays_ns,6.666
vp8_me_150,period_ns,6.666
vp8_me_150,power_mw,76.0697
vp8_me_150,setup_slack_ns,0.606154
vp8_me_150,synth_cells,53675
vp8_me_150,timed_endpoints,55180
vp8_me_150,wire_length_um,4.40852e+06
vp8_me_150_eco,bench_cycles_per_mb,1066.6
vp8_me_150_eco,bench_latency_cycles,1200
vp8_me_150_eco,cell_area_um2,1.34466e+06
vp8_me_150_eco,core_area_um2,4.56289e+06
vp8_me_150_eco,die_area_um2,4.6511e+06
vp8_me_150_eco,eco_cells_changed,0
vp8_me_150_eco,excepted_endpoints,2294
vp8_me_150_eco,exceptions,14
vp8_me_150_eco,hold_slack_ns,0.014057
vp8_me_150_eco,max_delays_ns,6.666
vp8_me_150_eco,period_ns,6.666
vp8_me_150_eco,power_mw,76.1042
vp8_me_150_eco,setup_slack_ns,0.60612
vp8_me_150_eco,synth_cells,54553
vp8_me_150_eco,timed_endpoints,55208
vp8_me_150_eco,wire_length_um,4.44309e+06
vp8_me_eco,bench_cycles_per_mb,1066.6
vp8_me_eco,bench_latency_cycles,1200
vp8_me_eco,cell_area_um2,1.34466e+06
vp8_me_eco,core_area_um2,4.56289e+06
vp8_me_eco,die_area_um2,4.6511e+06
vp8_me_eco,eco_cells_changed,0
vp8_me_eco,excepted_endpoints,2294
vp8_me_eco,exceptions,14
vp8_me_eco,hold_slack_ns,0.014057
vp8_me_eco,max_delays_ns,7.272
vp8_me_eco,period_ns,7.272
vp8_me_eco,power_mw,69.8141
vp8_me_eco,setup_slack_ns,1.21212
vp8_me_eco,synth_cells,54553
vp8_me_eco,timed_endpoints,55208
vp8_me_eco,wire_length_um,4.44309e+06
