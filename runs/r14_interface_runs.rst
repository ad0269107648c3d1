========================================================
r14: bench runs for the interface rules, function checks
========================================================

1. Run
======

``signoff run signoff/vp8_me.toml --only design,bench,coverage,mutants,gatesim
-j 4`` in the working checkout at commit 4d6c641, on the r12 build, beside
the release run r13. That commit adds the bench runs ``apb_rules``,
``stream_rules`` and ``interface_rules`` (testbench notes, sections 3 and
4.2) and puts ``interface_rules`` into the sign-off's bench list as its
twelfth run, the most that the command takes. The run took 36 minutes and
ended SIGNOFF PARTIAL, as a run of some groups does, with all five groups
passing.

2. Result
=========

The following table gives the function figures before (r13, at 9c45ae6)
and after.

================================= ======================= =======================
Figure                            r13                     r14
================================= ======================= =======================
Bench runs                        11, all pass            12, all pass
Coverage, lines / branches        99.5 % / 99.2 %         99.8 % / 99.5 %
Mutants, all / control            30 of 30 / 16 of 20     30 of 30 / 16 of 20
Gate-level runs                   22 items pass           24 items pass
RTL simulation (rtl_simulation_s) 6.2 s                   8.2 s
================================= ======================= =======================

The control survivors are the same four (93, 94, 102 and 106), so the new
runs catch none of them, as their arguments in the testbench notes expect.
Each new check failed under its ``+plant`` switch; ``unaligned``,
``status_bound`` and ``window_late`` were run again here and gave BENCH FAIL
with the planted message.

The revision's bench list is full, so ``interface_rules`` is not in its
sign-off. The three runs were simulated on the revision's patched RTL and
each gave BENCH PASS, and ``interface_rules`` then joined the runs of
``make eco-bench``, which CI runs (15 runs, all BENCH PASS, 41 s).

3. Unchecked
============

No whole sign-off run has been made at this commit. The layout and the
synthesized netlist do not depend on the bench, so the other checks of r13
stand. The record (``runs/signoff.csv``) still holds r08's function figures.
Four
interface rules still have no run (testbench notes, section 8).
