run,source,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area
r01_first_synthesis,38d9793 (N = 4),synthesis,-1.68,-103.4,,,,2368219 um2 cells and macros
r02_trial_placement,N = 4 netlist of 38d9793 with fixes to eb1b1f3,detailed placement,0.18,0.0,,0.0995 (global placement),,51.9% starting utilization
