===================================================
r15: bench build time, function checks at 2fac0f3
===================================================

1. Cause
========

After the interface runs joined the bench (r14), the sign-off's bench check
took 980 s against 130 s in r13, and the landing checks took 25 minutes
against 17 before. The run logs show the time in the build, not in the runs: the
bench's C++ compile ran from 16:33 to 16:49 in one CI run, and every run
then took under 2 s. Verilator builds each process of the bench as one C++
function, and every run's tasks were inlined into the main process, so one
generated file grew from 2.4 MB to 5.6 MB and compiled alone.

2. Fix
======

Commit 2fac0f3 starts each long run in a process of its own, which the main
process starts and waits for. The runs do what they did. The largest
generated file is 2.4 MB again, and a build with the sign-off's options took
1 minute on 4 cores in a scratch folder. There, all 12 runs of the bench list
and ``apb_rules`` and ``stream_rules`` gave BENCH PASS, and the planted
``unaligned`` and ``window_late`` failures failed. In the simulator the same
14 runs passed and the planted ``status_bound`` failure failed.

3. Run
======

``signoff run signoff/vp8_me.toml --only design,bench,coverage,mutants,gatesim
-j 6`` in the working checkout at 2fac0f3 on the r12 build took 10 minutes and
ended SIGNOFF PARTIAL with all five groups passing. The following table
compares it with r14.

================================= ======================= =======================
Figure                            r14 (4d6c641)           r15 (2fac0f3)
================================= ======================= =======================
Bench check                       980 s                   94 s
Whole subset                      36 minutes, -j 4        10 minutes, -j 6
Coverage, lines / branches        99.8 % / 99.5 %         99.8 % / 99.5 %
Mutants, all / control            30 of 30 / 16 of 20     30 of 30 / 16 of 20
Gate-level runs                   24 items pass           24 items pass
================================= ======================= =======================

The survivors are the same four (93, 94, 102 and 106).

4. Unchecked
============

No whole sign-off run has been made at this commit; r13 stands for the
checks that do not read the bench.
