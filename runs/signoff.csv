name,figure,value
vp8_me,bench_cycles_per_mb,1066.6
vp8_me,bench_latency_cycles,1200
vp8_me,cell_area_um2,1.34309e+06
vp8_me,core_area_um2,4.56289e+06
vp8_me,die_area_um2,4.6511e+06
vp8_me,excepted_endpoints,2284
vp8_me,exceptions,14
vp8_me,hold_slack_ns,0.041209
vp8_me,max_delays_ns,7.272
vp8_me,period_ns,7.272
vp8_me,power_mw,70.9348
vp8_me,setup_slack_ns,0.238658
vp8_me,synth_cells,53688
vp8_me,timed_endpoints,55180
vp8_me,wire_length_um,4.56225e+06
vp8_me_eco,bench_cycles_per_mb,1066.6
vp8_me_eco,bench_latency_cycles,1200
vp8_me_eco,cell_area_um2,1.34309e+06
vp8_me_eco,core_area_um2,4.56289e+06
vp8_me_eco,die_area_um2,4.6511e+06
vp8_me_eco,eco_cells_changed,0
vp8_me_eco,excepted_endpoints,2294
vp8_me_eco,exceptions,14
vp8_me_eco,hold_slack_ns,0.042005
vp8_me_eco,max_delays_ns,7.272
vp8_me_eco,period_ns,7.272
vp8_me_eco,power_mw,70.9885
vp8_me_eco,setup_slack_ns,0.174595
vp8_me_eco,synth_cells,53966
vp8_me_eco,timed_endpoints,55208
vp8_me_eco,wire_length_um,4.60544e+06
