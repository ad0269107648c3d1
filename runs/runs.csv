run,source,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area
r01_first_synthesis,38d9793 (N = 4),synthesis,-1.68,-103.4,,,,2368219 um2 cells and macros
r02_trial_placement,N = 4 netlist of 38d9793 with fixes to eb1b1f3,detailed placement,0.18,0.0,,0.0995 (global placement),,51.9% starting utilization
r03_bank_channels,trial placement before the channel fixes,detailed placement,-0.01,-0.01,,5% of die over (peak 206%),,53%
r03_bank_channels,"86 um channels, stacks inset 40 um, shared ties, Metal5 straps",detailed placement,0.98,0.0,,0 (159 edges over adjusted capacity),,53%
r04_first_route,Metal5 straps over the rails,detailed route,,,,0,1689 (router),54%
r04_first_route,"Metal5 straps mid-row, sign-off timing subset",detailed route,0.673,0.0,0.018,0,0 (router),54%
r05_first_signoff,whole sign-off of the r05 layout,GDS and sign-off,0.933,0.0,0.001,0,0,54.4%
r05_first_signoff,"input port buffers added, --only electrical,slack,structure",GDS,0.801,0.0,0.043,0,0 (router),54%
r05b_checks,"770b6ef flow with input buffers, 62c9ed4 SDC",sign-off subset,0.801,0.0,0.043,0,,
r07_clean_signoff,"make signoff from a clean checkout of 77bb9ef, THREADS=8",GDS and whole sign-off,1.080,0.0,0.048,0,0,"1360200 um2 cells, 51.9% starting utilization"
r08_clean_signoff,"make signoff from a clean checkout of 15da9a2, THREADS=8",GDS and whole sign-off (SIGNOFF PASS),1.079,0.0,0.048,0,0,"1360300 um2 cells, 51.9% starting utilization"
r09_eco_signoff,"make eco-signoff from a clean checkout of 79000f9, THREADS=8",layout ECO and whole sign-off of vp8_me_eco (SIGNOFF PASS),0.903,0.0,0.048,0,0,"1362300 um2 cells, 180 cells added, 0 moved"
r10_closure_layout,"make final eco-layout THREADS=8 at 8963225 and ab52d3f, same final DEF",final layout of both revisions (no sign-off),1.204 (flow),0.0,0.068 (flow),0 (82 gcells over adjusted capacity),,"2475288 um2 cells and macros, memory clocks as r08"
r11_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of b156853, base and revision in one run",GDS and whole sign-off of vp8_me and vp8_me_eco (SIGNOFF PASS both),1.079 / 0.903,0.0,0.048,0,0 (main rules; extra rules last in r08 and r09),"1360300 / 1362300 um2 cells, release 1.0"
r12_corner_views,"make final eco-layout THREADS=8 at 228ceb6, same final DEF as r11",final layout and views of both revisions on corner parasitics (no sign-off),1.011 / 0.846 (view sessions),0.0,0.044 (view sessions),,,"views checked fast < typical < slow, 436 tables each"
r13_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of 9c45ae6, base and revision in one run",GDS and whole sign-off of vp8_me and vp8_me_eco (SIGNOFF PASS both),1.079 / 0.903,0.0,0.048,0,0 (main rules; extra rules last in r08 and r09),"1360300 / 1362300 um2 cells, release 1.1"
r14_interface_runs,"signoff --only design,bench,coverage,mutants,gatesim at 4d6c641 on the r12 build",function checks of vp8_me with 12 bench runs (all pass),,,,,,"coverage 99.8 / 99.5 %, mutants 30 of 30 and 16 of 20"
r15_bench_build,"signoff --only design,bench,coverage,mutants,gatesim at 2fac0f3 on the r12 build",function checks of vp8_me after the bench build fix (all pass),,,,,,"bench check 94 s (980 s in r14), coverage 99.8 / 99.5 %"
r16_reset_fix_eco,"ECO stage of release 1.2 on both release 1.1 layouts, ed78523 to aa05708",release 1.2 layouts of both revisions with sign-off groups (no whole run),1.079 / 0.903,0.0,0.048,0 (after the stage),,"22 / 21 cells added or moved, frozen against release 1.1"
r17_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of 854ff59 beside the locked limits, base and revision in one run",release 1.2: ECO on both release 1.1 layouts and whole sign-off of vp8_me and vp8_me_eco (SIGNOFF PASS both),1.079 / 0.903,0.0,0.048,0,0 (main rules; extra rules last in r08 and r09),"22 / 21 cells added or moved, 1360400 / 1362500 um2 cells"
r18_crossing_fix_eco,"ECO stage of release 1.3 on both release 1.2 layouts, 85ddbaa to 1895050, with sign-off groups and a whole run stopped in the extra DRC rules",release 1.3 layouts of both revisions with sign-off groups,1.079 / 0.903,0.0,0.048,0 (after the stage),,"6 / 6 cells added or moved, frozen against release 1.2"
r19_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of a83fc25 beside the locked limits, base and revision in one run",release 1.3: ECO on both release 1.2 layouts and whole sign-off of vp8_me and vp8_me_eco (SIGNOFF PASS both),1.079 / 0.903,0.0,0.048,0,0 (main rules; extra rules last in r08 and r09),"6 / 6 cells added or moved, 1360500 / 1362600 um2 cells"
r20_spare_cells,"base 1.4 and metal-only revision 1.4 on the r18 build of release 1.3, 5a87339 to 3ba90e5, with sign-off groups logic, timing, layout and decks (main DRC rules)",release 1.4 layouts of both revisions with sign-off groups,1.078 / 0.657,0.0,0.049,0 (after the stages),0 (main rules),"1968 / 0 cells added, 0 / 0 moved, removed or resized; 1379800 um2 cells"
r21_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of 81737dc beside the locked limits, base and revision in one run",release 1.4: spares on the release 1.3 base and the metal-only revision; whole sign-off of vp8_me and vp8_me_eco (SIGNOFF PASS both),1.078 / 0.657,0.0,0.049,0,0 (main rules; extra rules last in r08 and r09),"1968 / 0 cells added, 0 / 0 moved, removed or resized, 1379800 / 1379800 um2 cells"
r22_power_breakdown,"scripts/power_breakdown.py on the sign-off output of both revisions in r21 (81737dc), before any RTL change",power breakdown of release 1.4: 104.4 / 104.4 mW by the command; 111.0 / 111.1 mW counted estimate,,,,,,
r23_power_layouts,"dev build of 68814fb to 115c80e, THREADS=8: first base without spares, base 2.0 and eight attempts of the metal-only revision; sign-off runs with every check but drc, with --record",release 2.0 layouts of both revisions (29 checks passed on each; extra DRC rules in r24),0.239 / 0.175,0.0,0.041 / 0.042,0 (after the stages),,"1,343,100 um2 cells; 1,168 spares and 622 tie cells; revision 0 cells changed; 70.9 / 71.0 mW (counted 79.6 / 79.7)"
r24_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of af66d02 beside the locked limits, base and revision in one run, 89 min",release 2.0: SIGNOFF PASS for vp8_me and vp8_me_eco (31 each); make signoff failed on the revision's shift test (chains 2 to 5; fixed in 686fe72),0.239 / 0.175,0.0,0.041 / 0.042,0,0 (main rules; extra rules by make drc-extra),"1,343,100 um2 cells; 70.9 / 71.0 mW; counted 79.6 / 79.7 mW"
r25_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of f20b683 beside the locked limits, base and revision in one run, 2 h 00 min",release 2.0: SIGNOFF PASS for vp8_me and vp8_me_eco (31 each); every own check of make signoff passed,0.239 / 0.175,0.0,0.041 / 0.042,0,"0 (main rules; extra rules 0 errors on both by make drc-extra, revision's check cut off by its limit)","1,343,100 um2 cells; 70.9 / 71.0 mW; counted 79.6 / 79.7 mW; revision 0 cells changed"
r26_timing_breakdown,"signoff --only slack,electrical,clocks,sdc,constrained,exceptions with vp8_me_150 and vp8_me_150_eco, and flow/timing_breakdown.tcl, on the r25 layouts of release 2.0 at 6.666 ns",timing breakdown of release 2.0 at the fast grade before any change,-0.367 / -0.431 (6.666 ns),-0.823 / -2.159,0.041 / 0.042,,,"7 / 10 setup endpoints fail, all in the split loop and the edge clamp's read row"
r27_fast_grade_layouts,"dev build, six attempts of base 3.0 and the metal-only revision 3.0 at 6.666 ns (THREADS=8 and 4), signoff --only electrical,slack,power with all four configurations on the last",base 3.0 and revision 3.0 at both grades (no whole sign-off run),0.606 / 0.606 (6.666 ns); 1.212 / 1.212 (7.272 ns),0.0,0.014 / 0.014,,,"76.1 / 76.1 mW at 150 MHz, 69.8 / 69.8 mW at 137.5 MHz; clamped read row +1.16 ns"
r28_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of 988a357 beside the locked limits, four configurations in one run, 2 h 20 min",release 3.0 first release run: 30 checks passed in each of vp8_me / vp8_me_eco / vp8_me_150 / vp8_me_150_eco; record failed in all four (release 2.0 rows); every own check passed,1.212 / 1.212 (7.272 ns); 0.606 / 0.606 (6.666 ns),0.0,0.014 / 0.014,0,"0 (main rules; extra rules not run to a verdict)","1,344,655 um2 cells; 69.8 / 69.8 mW at 137.5 MHz, 76.1 / 76.1 mW at 150 MHz; counted 78.5 / 78.5 mW (70.7%); revision 0 cells changed"
r29_release,"make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean checkout of b25f5d4 beside the locked limits, four configurations in one run, 1 h 33 min; make drc-extra DRC_EXTRA_JOBS=4 THREADS=8 on the dev build (same checksums)",release 3.0: SIGNOFF PASS for vp8_me / vp8_me_eco / vp8_me_150 / vp8_me_150_eco (31 each); every own check of make signoff passed; extra DRC rules pass on both layouts,1.212 / 1.212 (7.272 ns); 0.606 / 0.606 (6.666 ns),0.0,0.014 / 0.014,0,"0 (main rules, release bars; extra rules 0 markers on both by make drc-extra, 59 min each)","1,344,655 um2 cells; 69.8 / 69.8 mW at 137.5 MHz, 76.1 / 76.1 mW at 150 MHz; counted 78.5 / 78.5 mW (70.7%); revision 0 cells changed"
