=====================================
r01: first synthesis and sizing of N
=====================================

The whole RTL was first synthesized at N = 4 (commit 38d9793) with the
project's synthesis script at the slow corner. The following table gives the
cells by unit, with buffers and ties apart, as the script's unit report
printed them.

============= ======== ======= ======== ========
Unit          Logic    Flops   Total    Buffers
============= ======== ======= ======== ========
u_window      10,427   2,845   13,272   1,287
u_sad         7,985    1,418   9,403    207
u_interp      10,890   1,526   12,416   241
u_decision    26,522   7,617   34,139   2,648
u_sequencer   1,082    345     1,427    47
top           231      0       231      135
all           57,137   13,751  70,888   4,565
============= ======== ======= ======== ========

The engine is more than twice the planned 32,000 cells, though within the
specification's ceiling of 64,000. The decision unit is the largest part:
the held candidates of section 4.3 need about 3,000 bits with their keys and
SADs, against the 1,100 bits of the plan, and the split loop holds a wide
partition record. The interpolator needs sixteen six-tap filters for eight
samples a cycle in both passes.

N changes the SAD array and the candidate lanes only. N = 3, the smallest
accepted value, comes nearest the planned size, so the engine is built with
N = 3. Its schedule, measured in the workload run, releases the window at
t = 1,116 against the limit of II + 64 = 1,120, with II = 1,056
(specification section 5.1). The workload run then gave 1,066.6 cycles per
macroblock against 1,100, and a latency of 1,200 cycles.

The estimate's slack figures (worst -1.68 ns, total -103 ns) are by fan-out
alone before any repair. The worst paths were the slot tracker's reader index
in the sequencer, the coarse search's row sums and the interpolator's first
taps. They were not changed before the trial placement, which met timing
(r02).

Open: the size against the planned 32,000 cells.
