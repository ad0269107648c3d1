============================================
Warta-ME motion estimation engine: interface
============================================

1. Overview
===========

The engine ``vp8_me`` receives a reference window and one current 16x16
luma macroblock at a time on two valid-only streams, and returns, a fixed
number of cycles later, the chosen motion vectors, split mode and costs on a
third stream. An APB3 slave on its own clock sets the frame geometry and the
rate weight and starts each frame. All stream ports are on ``clk``, and the
register ports are on ``pclk``.

The sizing parameter ``SAD_CANDIDATES`` (written N below) sets the number of
candidates that the SAD array evaluates per cycle. It sets the initiation
interval and the size of the full-sample regions (specification, section
3.3), so the results depend on it.

2. Ports
========

Every data port is registered at the boundary. The following table lists the
ports. The reset column gives the value that an output takes as soon as the
reset of its clock is asserted (``rst_n`` for ``clk``, ``presetn`` for
``pclk``), and holds until the reset ends.

============== ===== ===== ===== ===== ======= ===============================================
Port           Dir   Width Reset Edge  Clock   Function
============== ===== ===== ===== ===== ======= ===============================================
clk            in    1     -     south         Core clock, 137.5 MHz; fast grade 150 MHz
rst_n          in    1     -     south         Core reset, active low, asynchronous assertion
pclk           in    1     -     south         APB clock, 50 MHz, asynchronous to clk
presetn        in    1     -     south         APB reset, active low, asynchronous assertion
ref_valid      in    1     -     west  clk     Reference beat valid
ref_data       in    64    -     west  clk     Reference beat, eight samples
cur_valid      in    1     -     west  clk     Current beat valid
cur_data       in    64    -     west  clk     Current beat, eight samples
res_valid      out   1     0     east  clk     Result beat valid
res_data       out   64    0     east  clk     Result beat
apb_psel       in    1     -     south pclk    APB3 select
apb_penable    in    1     -     south pclk    APB3 enable
apb_pwrite     in    1     -     south pclk    APB3 write
apb_paddr      in    12    -     south pclk    APB3 byte address
apb_pwdata     in    32    -     south pclk    APB3 write data
apb_prdata     out   32    0     south pclk    APB3 read data
apb_pready     out   1     0     south pclk    APB3 ready
apb_pslverr    out   1     0     south pclk    APB3 slave error
scan_en        in    1     -     south         Scan shift enable
scan_mode      in    1     -     south         Scan test mode
scan_in        in    8     -     south         Scan chain inputs (chains 0 to 6 on clk, 7 on pclk)
scan_out       out   8     -     south         Scan chain outputs
============== ===== ===== ===== ===== ======= ===============================================

In functional use ``scan_en`` and ``scan_mode`` must be held low, and
``scan_out`` carries no function.

3. Samples and beats
====================

A sample is an unsigned 8-bit luma value. A beat carries eight horizontally
adjacent samples of one row, with the leftmost sample in bits 7:0 and sample
j in bits 8j+7:8j.

Frame coordinates count samples from the top-left sample of the frame. The
frame is ``width_mb`` macroblocks wide and ``height_mb`` macroblocks high
(register FRAME_SIZE). Macroblock (mx, my) covers columns 16mx to 16mx+15 and
rows 16my to 16my+15. Macroblocks are processed in raster order.

4. Reference stream
===================

4.1 Strips
----------

The reference window of macroblock row my is sent as strips. Strip k covers
frame columns 16k to 16k+15 and the 64 frame rows 16my-24 to 16my+39. It is
sent as 128 beats, row by row from the top, two beats a row: beat 2r holds
columns 16k to 16k+7 of row 16my-24+r, and beat 2r+1 holds columns 16k+8 to
16k+15.

Every strip has exactly 128 beats, also where its rows or columns lie outside
the frame. Samples outside the frame are the nearest edge sample of the frame
(border extension). The engine locates rows and strips only by counting beats,
so a short or long strip misplaces every later strip of the frame.

In the edge clamp revision, the rows of a strip that lie above or below the
frame may carry any data when every macroblock that reads the strip has
EDGE_CLAMP set (section 8.1). They are still sent, so the strip keeps its 128
beats. Samples left and right of the frame are border-extended in both
revisions.

For each macroblock row the fetch unit sends strips k = -3 to width_mb+2 in
order, width_mb+6 strips in all. The first seven (k = -3 to 3) complete the
window of macroblock (0, my). Each later strip k completes the window of
macroblock (k-3, my).

4.2 Timing
----------

Let T(mx, my) be the cycle of the first current beat of macroblock (mx, my),
and II the initiation interval (section 6). The following rules bound every
strip.

======================================== ==================================================
Strip                                    Allowed cycles
======================================== ==================================================
k = -3 to 3 of the first frame row       after START has taken effect (section 8.3)
k = 4 to width_mb+2 of row my            first beat at or after T(k-4, my) + 64
k = -3 of row my > 0                     first beat at or after T(width_mb-1, my-1) + 64
k = -2 to 3 of row my > 0                first beat at or after T(width_mb-1, my-1) + 64 + II
every strip                              last beat at least 16 cycles before the first
                                         current beat of the macroblock that it completes
======================================== ==================================================

The engine holds the window in eight strip slots used in turn, so the strip
that comes 8 strips after another overwrites it. A strip may be written only
once every macroblock that reads the strip in its slot has finished its
search. The engine checks this beat by beat. A beat aimed at a slot that is
still in use is dropped and sets STATUS.REF_DROPPED. The rules above are
conservative: the slot is always free by then.

Beats that arrive while the core is in reset are dropped without a flag.
Beats that arrive before a frame is started, or after the last strip of the
frame, are dropped and set STATUS.REF_DROPPED. After any dropped reference
beat the results of the macroblocks whose windows are incomplete are
undefined. Results of macroblocks already started are not disturbed.

5. Current stream
=================

A macroblock is sent as 32 beats in raster order: beat 2r holds columns 0 to 7
of row r, and beat 2r+1 columns 8 to 15. All 32 beats must arrive within the
64 cycles that start with the first beat, and gaps between them are allowed.

The first beat of a macroblock must come at least II cycles after the first
beat of the previous macroblock of the frame. A beat that would start a
macroblock earlier, a beat that comes before a frame is started or after the
last macroblock of the frame, and a 33rd beat within the 64 cycles are dropped
and set STATUS.CUR_DROPPED. Beats during a core reset are dropped without a
flag. A macroblock whose window is not complete at its first beat is still
processed, sets STATUS.WINDOW_LATE, and has undefined results.

Each macroblock takes its frame position, ``lambda`` and the control bits at
its first beat and keeps them until its last result beat.

A macroblock that receives fewer than 32 beats in its 64 cycles is processed
with undefined results. The shortfall sets no flag, and a beat that comes
after the 64 cycles is handled as the first beat of the next macroblock.

The reference and current streams are independent, and beats of both may
arrive in the same cycle. The window of a macroblock counts as complete at
its first beat only when the last beat of the strip that completes it was
sampled at an earlier clk edge than that first beat.

6. Throughput and latency
=========================

The initiation interval II is fixed by N, as the following table gives.

=============== ====================== ======================================
N               II (cycles)            Mean over a 1280x720 frame (cycles)
=============== ====================== ======================================
3               1,056                  1,066.6
4, 5, 6         1,024                  1,034.6
=============== ====================== ======================================

The mean includes the row change, where six strips wait for the last
macroblock's search (section 4.2), which adds 847 cycles (64 + 767 + 16)
per row of 80 macroblocks.

The first result beat of every macroblock leaves exactly LATENCY = 1,200
cycles after its first current beat. If the first current beat is sampled at
clock edge E, result beat 0 is on ``res_valid``/``res_data`` in the cycle
that ends at edge E + 1,200, and beats 1 to 5 follow in the next five
cycles. ``res_valid`` is low in every other cycle. The result stream has no
ready signal, so the receiver must take every beat.

7. Result beats
===============

Each macroblock gives six result beats. ``mb_y`` and ``mb_x`` always give
the macroblock's position, also where its results are undefined (sections
4.2 and 5). Vectors are two's complement. The
16x16 vector is in quarter samples, and split vectors are in whole samples.

The following table gives beat 0.

======= ========== =====================================================
Bits    Field      Meaning
======= ========== =====================================================
63:56   mb_y       Macroblock row
55:48   mb_x       Macroblock column
47:45   mode       Chosen mode: 0 16x16, 1 16x8, 2 8x16, 3 8x8, 4 4x4
44:43   mode16     Cheapest VP8 mode for the 16x16 vector: 0 ZERO, 1 NEAREST,
                   2 NEAR, 3 NEW
42:41   split      Best split: 0 16x8, 1 8x16, 2 8x8, 3 4x4
40      (zero)     Reserved, reads 0
39:20   cost16     Cost of the 16x16 vector
19:10   mv16_y     16x16 vector, vertical, quarter samples
9:0     mv16_x     16x16 vector, horizontal, quarter samples
======= ========== =====================================================

The following table gives beat 1.

======= ========== =====================================================
Bits    Field      Meaning
======= ========== =====================================================
63:44   cost_split Cost of the best split
43:28   sad16      SAD of the 16x16 vector
27:20   (zero)     Reserved, reads 0
19:10   best_y     Best predictor, vertical, quarter samples
9:0     best_x     Best predictor, horizontal, quarter samples
======= ========== =====================================================

Beats 2 to 5 describe the best split, whether or not it was chosen. Beat 2+r
holds the 4x4 blocks of block row r, and block c of that row in bits
16c+15:16c, as the following table gives.

======= ========== =====================================================
Bits    Field      Meaning
======= ========== =====================================================
15      first      The block is the top-left block of its partition
14:13   submode    Partition's coding: 0 LEFT, 1 ABOVE, 2 ZERO, 3 NEW
12:7    dy         Partition's vector, vertical, whole samples
6:0     dx         Partition's vector, horizontal, whole samples
======= ========== =====================================================

``res_data`` is 0 in every cycle in which ``res_valid`` is low.

The mode is 16x16 when cost16 is at most cost_split. The costs and the rules
that choose the vectors are given in the specification, section 4.

8. Registers
============

8.1 Map
-------

The registers are 32 bits wide at word addresses. Every transfer takes one
wait state, except one in progress when the APB logic leaves reset
(section 9). The slave samples the first cycle of the access phase, reads or
writes the register at the edge that ends it, and drives ``apb_pready`` high
in the following cycle, together with ``apb_prdata`` and ``apb_pslverr``.
Both are 0 in every other cycle, and ``apb_prdata`` is also 0 in the ready
cycle of a write. A transfer therefore sees the writes of all transfers
before it, also when they follow back to back.

An address outside the map, including one whose bits 1:0 are not 0, answers
with PSLVERR, reads 0, and changes nothing. A write to ID or STATUS, or a
write to COMMAND with bit 0 clear, answers without PSLVERR and changes
nothing. The following table gives the map.

======= ============= ====== ============ ==========================================
Offset  Name          Access Reset        Function
======= ============= ====== ============ ==========================================
0x000   ID            RO     0x5638_4D45  Identification
0x004   CONTROL       RW     0x0000_0000  Control bits
0x008   COMMAND       WO     0x0000_0000  Commands, reads 0
0x00C   FRAME_SIZE    RW     0x0000_2D50  Frame geometry
0x010   LAMBDA        RW     0x0000_0010  Rate weight
0x014   STATUS        RO     0x0000_0000  Frame and stream status (section 8.2)
======= ============= ====== ============ ==========================================

The following table gives the fields of all registers but STATUS. Bits that
are not listed read 0, and writes to them are ignored.

=========== ====== ============ ====== =========== ==========================================
Register    Bits   Field        Access Reset       Meaning
=========== ====== ============ ====== =========== ==========================================
ID          31:0   ID           RO     0x5638_4D45 Identification
CONTROL     8      EDGE_CLAMP   RW     0           Window rows clamped at the frame edge
COMMAND     0      START        WO     0           Write 1 to start a frame (section 8.3)
FRAME_SIZE  7:0    width_mb     RW     0x50        Frame width in macroblocks, 1 to 128
FRAME_SIZE  15:8   height_mb    RW     0x2D        Frame height in macroblocks, 1 to 255
LAMBDA      7:0    lambda       RW     0x10        Rate weight, quarter SAD units per bit
=========== ====== ============ ====== =========== ==========================================

The reset value of FRAME_SIZE is 80 by 45 macroblocks (1280x720). A
width_mb of 0 or above 128, or a height_mb of 0, is refused at START with
PSLVERR.

EDGE_CLAMP selects the clamp of the edge clamp revision. The base revision
stores it and carries it to every macroblock, and it has no other effect there.
In the edge clamp revision, a macroblock of row my with EDGE_CLAMP set reads
window row r (frame row 16my-24+r) from frame row clamp(16my-24+r, 0,
16 height_mb - 1), and coarse window row v (coarse frame row 4my-6+v) from
coarse row clamp(4my-6+v, 0, 4 height_mb - 1). The coarse edge row is the
decimation of the frame's first or last four rows, not of one row repeated, so
for motion across the top or bottom edge the coarse search can choose other
positions than it would on a border-extended stream. With EDGE_CLAMP clear,
both revisions give the same results.

8.2 Status
----------

The following table gives the STATUS fields. The flags are sticky and clear
when a frame starts or the core is reset. The reset values are those read
once both resets have ended.

===== ============ ====== ===== ======================================================
Bit   Name         Access Reset Meaning
===== ============ ====== ===== ======================================================
0     BUSY         RO     0     A frame is running, or a START is on its way to the
                                core
1     REF_DROPPED  RO     0     A reference beat was dropped
2     CUR_DROPPED  RO     0     A current beat was dropped
3     WINDOW_LATE  RO     0     A macroblock started before its window was complete
4     CORE_RESET   RO     0     The core is in reset
===== ============ ====== ===== ======================================================

The core sets and clears BUSY and the three flags on ``clk``, and STATUS reads
them through two-flop synchronizers. A read whose access phase begins at least
three pclk cycles after the clk edge that changed a bit returns the new value,
and an earlier read can return either value. A dropped beat or a late
macroblock sets its flag at the clk edge after the one that sampled the beat.
CORE_RESET is set and clears as section 9 gives.

BUSY is set by an accepted START, and every later transfer reads it set until
the core ends the frame or ``rst_n`` is asserted. After ``rst_n`` falls, a
read whose access phase begins five pclk cycles or more after the fall
returns BUSY and the three flags clear, and an earlier read can return
either value. The core ends the frame at
the clk edge that ends the cycle of its last result beat, and BUSY then
clears as given above.

The core clears the flags in the clk edge at which it begins a frame, and the
clear takes precedence over a flag set in that edge. Beats dropped before the
core begins the frame (section 8.3), or in the cycle in which it does, leave
no flag once it has begun. A read can still return the flags of the previous
frame until its access phase begins 8 pclk cycles after the end of the
START's ``apb_pready`` cycle.

8.3 Commands and configuration
------------------------------

A write of 1 to COMMAND.START starts a frame. START is refused with PSLVERR,
and has no effect, while BUSY is set, while CORE_RESET is set, or when
FRAME_SIZE is illegal. BUSY and CORE_RESET are judged exactly as a STATUS
read in the place of the START would return them, so the answer always
agrees with such a read. The core begins the frame at or before the 12th clk
edge after the end of the accepted transfer's ``apb_pready`` cycle, so the
first reference beat of a frame may be sampled at the 16th clk edge after
it.

The frame geometry is taken at START. A FRAME_SIZE write during a frame
changes only the register, and takes effect at the next START.

``lambda`` and EDGE_CLAMP are configuration, taken by each macroblock at its
first current beat. A write to LAMBDA or CONTROL reaches the core within 12
pclk cycles after the end of its ``apb_pready`` cycle, and every macroblock
whose first current beat is sampled later takes the new value. When a
register is written again before its earlier value has reached the core, the
earlier value may never reach it. A macroblock that starts within that time
takes either the old or the new value of each register, never a mix of bits.
Section 9 gives the exceptions around a reset.

9. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous. Each reset is asserted asynchronously
and released through a two-flop synchronizer of its own domain. In scan mode
``scan_mode`` bypasses these reset synchronizers. Each domain's flag of the
other domain's reset keeps its synchronizer in scan mode too.

Each reset must be held low for at least 160 ns (eight pclk cycles, 22 clk
cycles). The following table gives what each reset does.

=================== ===================================================================
Reset               Effect
=================== ===================================================================
rst_n alone         The core stops. A frame in progress, or one whose START has not
                    yet reached the core, is abandoned and no further result beat
                    leaves. Stream beats are dropped until a new frame starts. The APB
                    registers keep their values. BUSY and the flags clear, and START
                    is refused while CORE_RESET is set. On leaving reset the core takes
                    the held configuration again, and no START is created.
presetn alone       The APB registers return to their reset values, and a transfer in
                    progress is abandoned: it has no effect, and if its access phase is
                    held, it is answered with PSLVERR. The core keeps its configuration
                    and any frame in progress continues to its end. STATUS keeps BUSY
                    and the flags. A START or configuration change on its way reaches
                    the core whole or not at all, as the table below gives. The first
                    write to LAMBDA or CONTROL after the reset sends both registers to
                    the core.
both                Every register returns to its reset value, and the core takes the
                    reset values of LAMBDA and CONTROL.
=================== ===================================================================

The APB logic leaves reset at the second pclk edge after ``presetn`` rises,
or at the third where ``presetn`` rises within the recovery time of an edge.
No transfer is answered before then, and a transfer in progress when
``presetn`` falls is abandoned. A transfer is carried out only if its setup
phase is sampled after the APB logic leaves reset. A transfer held over the
reset, whose setup phase was sampled before ``presetn`` fell or while the APB
logic was in reset and whose access phase is still held when it leaves
reset, has no effect: it reads 0, writes nothing, and is answered once with
PSLVERR, with ``apb_pready`` high in the cycle that ends at the third edge
after the APB logic leaves reset, so it can take up to three wait states. A
held START therefore never reaches the core.

The first write to LAMBDA or CONTROL after ``presetn`` rises, of any value,
is sent to the core as section 8.3 gives, whichever pclk edge after the APB
logic leaves reset samples its setup phase, the first included. The held
configuration leaves its own reset at the third pclk edge after the APB
logic does, so the transfer to the core starts as the following table gives.
The edges are counted from the one at which the APB logic leaves reset.

=================================== =================================================
Setup phase of the write sampled at Transfer to the core starts
=================================== =================================================
The first edge                      At the fourth edge, one cycle after the end of
                                    the write's ``apb_pready`` cycle
The second edge or later            At the end of the write's ``apb_pready`` cycle,
                                    or once the previous transfer is acknowledged
=================================== =================================================

In every case the core has taken the values of both registers within 12 pclk
cycles after the end of the write's ``apb_pready`` cycle, or after ``rst_n``
rises if that is later.

A START whose setup phase is sampled at the first or second pclk edge after
``rst_n`` rises is refused with PSLVERR, and one whose setup phase begins five
pclk cycles or more after it is accepted. A STATUS read in either place
returns CORE_RESET set or clear in the same way.

Stream beats sampled at the first two clk edges after ``rst_n`` rises are
dropped without a flag. Beats from the fourth edge on are taken as sections 4
and 5 give, and a beat at the third edge is handled either way.

A LAMBDA or CONTROL write made while the core is in reset reaches it within 12
pclk cycles after ``rst_n`` rises, or after the end of its own ``apb_pready``
cycle if that is later.

``rst_n`` reaches the APB logic only through a two-flop synchronizer and one
more flop, all without reset. CORE_RESET is set at the third pclk edge after
``rst_n`` falls, or at the fourth where the fall comes within the setup time
of the first. A START or STATUS read whose access phase begins before then
sees CORE_RESET clear, and such a START is accepted and then abandoned, as a
START that has not reached the core. One whose access phase begins then or
later sees it set. ``presetn`` does not change CORE_RESET.

``presetn`` reaches the core only through a two-flop synchronizer of
``clk``, which sets the core's flag of the APB reset at the second clk edge
after the fall, or at the third where the fall comes within the setup time
of the first. The core takes no START and no configuration once the flag is
set, and it takes every START and every change whole or not at all: a frame
never starts with part of its geometry, and the core never takes part of a
change. The following table gives the outcome of a ``presetn`` fall, alone
or with ``rst_n``, at each point of a START and of a LAMBDA or CONTROL write.
A START's point is counted from the pclk edge at which its ``apb_pready``
cycle begins. A write's point is counted from the later of the edge at which
its ``apb_pready`` cycle ends and the rise of ``rst_n``, which is later for a
write made while the core is in reset (see above). A transfer held over an
earlier ``presetn`` has no point: it has no effect.

======================================== ===================================================
``presetn`` falls                        Outcome
======================================== ===================================================
Before the edge                          The START or write is abandoned with the transfer,
                                         and reaches the core neither whole nor in part.
Less than one clk cycle after the edge   It does not reach the core. A write whose point is
                                         the rise of ``rst_n`` can instead be taken whole
                                         as the core leaves reset (see below).
From one to five clk cycles after the    START: the frame starts whole with the new
edge (START), from one clk cycle to 12   geometry and configuration, or does not start.
pclk cycles after it (write)             Write: the core takes the values of both registers
                                         that the write left, or keeps the values it had.
Five clk cycles or more after the edge   START: the frame starts, and runs to its end
(START), 12 pclk cycles or more after    unless ``rst_n`` falls too.
it (write)                               Write: the core has taken the values.
======================================== ===================================================

Where ``rst_n`` falls with ``presetn``, a frame does not start, or stops, as
``rst_n`` alone gives, and the core takes the reset values of LAMBDA and
CONTROL. The core takes the held configuration as it leaves reset only if
its flag of the APB reset is clear then. So where ``presetn`` falls less
than two clk cycles after ``rst_n`` rises, the core leaves reset with either
the held configuration or the reset values, and a write held there is taken
whole or not at all. Where it falls earlier, the core keeps the reset
values, and where it falls later, the core takes the held configuration. After ``presetn`` alone a frame that has started runs to its end,
STATUS keeps BUSY and the flags, and the core keeps the configuration that
it had, while LAMBDA and CONTROL read their reset values. The first write to
LAMBDA or CONTROL after ``presetn`` rises, of any value, the reset value
included, sends both registers to the core as section 8.3 and the table above
give, and the core and the registers then agree again. A later ``rst_n`` also ends the
difference, because the core then takes the held configuration, which
``presetn`` has returned to the reset values.
