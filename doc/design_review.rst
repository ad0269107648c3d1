================================================
Warta-ME motion estimation engine: design review
================================================

1. Scope
========

The plan was reviewed once, before design work, from the requirements and
the plan alone, in three reviews side by side. Each finding gives a failing
case worked through the plan. A second set of cases (S1 to S3) came from a
later reading of the plan and the requirements, S4 and S5 from a reading of
the RTL against the interface document before release 1.0, and S6, the
mirror of S4, from the reset-domain crossing rule written for release 1.2,
S7 to S9 from a simulation of the APB register file and the command
receiver alone at the real clock periods after release 1.2, R10 to R13
from a review of the plan for the spare cells of release 1.4, and R14 to
R16 from a review of the plan for the power recovery of release 2.0, and
R17 to R20 from a review of the plan for the 150 MHz grade of release 3.0. No
requirement was eased for any finding. The column *Covered by* names the
testbench run (section 3 of the testbench notes) or the layout run
(``runs/``) that shows the fix.

2. Findings
===========

The following table gives every finding and its status.

==== ================================================ ======== ===================================================== ====================================
ID   Failing case                                     Severity Fix                                                   Covered by
==== ================================================ ======== ===================================================== ====================================
R1   In a 4x4 split, LEFT for block 5 needs           high     Each 4x4 block holds three candidates and its zero    runs ``splits`` (LEFT, ABOVE, ZERO
     SAD(block 5, v4) for any of 72 candidates, but            SAD, each larger partition two. LEFT and ABOVE are    wins, neighbour not held, across
     only two groups' sums are kept                            offered only where the neighbour's vector is held     the macroblock edge)
                                                               (specification 4.3, 4.4)
R2   A strip sent straight after the previous one     high     The interface fixes each strip's earliest start, and  runs ``workload`` (earliest legal
     overwrites a slot that macroblock n still reads           the engine drops and flags beats aimed at a slot in   strips), ``early_strip``
                                                               use (interface 4.2)
R3   A reset of one domain alone loses configuration  high     In-reset flags, toggles ignored while the sender is   run ``resets``
     or creates a START                                        in reset, last-seen reloaded on leaving reset, held
                                                               configuration retaken (specification 7.1)
R4   A hit at (+10, 0) expands past x = 40, and a     medium   Regions are shifted inward before the search, and     run ``edges`` (motion at and beyond
     clamp after the search reports another                    sub-sample neighbours beyond the range are never      each corner of the range)
     position's cost                                           chosen (specification 3.3, 3.4)
R5   231 coarse positions read 168 words of the       medium   Changed from the plan: the four-row line buffer is    run ``workload`` (phase ends by
     coarse memory, more than the compute budget               prefilled during the load phase, then one row of 12   t = 204, fixed latency checked)
                                                               words is read per vertical position on one port
                                                               while 21 positions are computed two a cycle
                                                               (specification 5.1)
R6   At N = 3 the schedule exceeds 1,024 cycles       medium   II is 1,024 for N = 4 to 6 and 1,056 for N = 3        run ``workload`` (FIGURE
                                                               (interface 6)                                         cycles_per_mb), sizing record in
                                                                                                                     ``runs/``
R7   START during a frame's last macroblocks swaps    medium   Each macroblock takes configuration and position at   run ``config_late``
     configuration under macroblocks in flight                 its first beat, and START while BUSY gets PSLVERR
R8   Hold into the SRAM inputs is largest at the      medium   Macro clock pins tapped ahead of the register leaves, run r07 (``memory_clocks.rpt``):
     slow corner (0.85 to 1.0 ns)                              the rest repaired at both corners                     memory clock lead 0.18 to 0.60 ns
                                                                                                                     (slow) and 0.07 to 0.26 ns (fast),
                                                                                                                     worst memory input hold +0.126 ns
                                                                                                                     (slow), +0.068 ns (fast); sign-off
                                                                                                                     hold +0.048 ns (fast)
R9   The spine is crowded while the south band holds  medium   Outline sized from synthesis, bank channels derived   run r03 (global route overflow from
     only the sequencer                                        from the pin count and open at both ends. The         5% of the die to none); run r10
                                                               interpolator is left unfenced: the spine's hot gcells (route usage: spine 27 to 38% mean,
                                                               lie mostly at the east bank channels' mouths, where   bank channels 43 and 51% on Metal3
                                                               its nets carry under 6% of the wires, so a fence      and Metal5, south band 12 to 19%; 76
                                                               would not relieve them (floorplan 4)                  of 82 gcells over the adjusted
                                                                                                                     capacity in the channels, 2 in the
                                                                                                                     spine)
S1   With the edge bit set the fetch unit drops       high     Every strip always has 128 beats, border rows         run ``edges`` (strips counted by
     border rows, and the engine, which counts 128             included, with arbitrary data when the bit is set     beats), specification of the
     beats a strip, misplaces every later strip                (interface 4.1)                                       revision's clamp
S2   An in-reset flag asserted asynchronously cuts a  high     The other domain's reset level passes a two-flop      run ``resets`` (each reset alone in
     start pulse inside the setup window of the                synchronizer before logic uses it, and toggles pass   each cycle of a crossing)
     flops that it drives                                      two more flops so the flag masks them first
                                                               (specification 7.1)
S3   A second START decided 60 ns after the first     medium   A start-pending bit in the APB domain is set by an    run ``resets`` (two STARTs back to
     still sees BUSY low and reaches a busy core               accepted START and cleared when BUSY returns or the   back at random clock phase)
                                                               core is reset, and BUSY as read covers it
                                                               (interface 8.2, 8.3)
S4   presetn falls within the setup time of the clk   medium   Fixed in release 1.2. The APB reset reaches clk only  runs ``resets`` (steps 13 to 16: a
     edge at which the core takes a START or a                 as data into a two-flop synchronizer, and the held    presetn fall swept over every clk
     configuration change, and part of the core takes          configuration is reset only once the core's flag is   cycle of a START and of a
     it, since the APB-alive flag clears at once and           set, so every transfer is taken whole or not at all   configuration write, alone and with
     gates the one-cycle terms                                 (specification 7.1, interface 9)                      rst_n); reset-domain crossing check
                                                                                                                     (fails on release 1.1 at these
                                                                                                                     paths, passes on 1.2). The setup
                                                                                                                     window itself has no simulation
S5   After presetn alone, a write of the reset value  low      Fixed in release 1.2. Any write to LAMBDA or CONTROL  runs ``apb_rules`` and
     of LAMBDA or CONTROL does not reach the core,             sends both registers to the core (interface 8.3, 9)   ``interface_rules`` (step 12: the
     which keeps its earlier configuration                                                                           reset value written after presetn
                                                                                                                     alone reaches the core; fails on
                                                                                                                     release 1.1)
S6   rst_n falls within the setup time of the pclk    medium   Fixed in release 1.2, as S4: the core reset reaches   reset-domain crossing check (fails
     edge at which the APB side accepts a START or             pclk only as data into a two-flop synchronizer, so    on release 1.1 at these paths,
     loads the held configuration, and part of it              CORE_RESET sets at the third pclk edge after the      passes on 1.2); runs ``apb_rules``
     takes it, since the core-alive flag clears at             fall (interface 9)                                    and ``interface_rules`` (step 9:
     once                                                                                                            CORE_RESET around rst_n)
S7   A LAMBDA or CONTROL write whose setup phase is   medium   Fixed in release 1.3, a regression of release 1.2.    crossing testbench (sweep over the
     sampled at the first or second pclk edge after            The pending flag is reset by the APB reset itself,    first eight edges, fails on release
     the APB reset rises is lost: the pending flag is          and the transfer waits for the held copy's delayed    1.2 at edges 1 and 2); run
     still held by the held copy's delayed reset, so           reset to end (specification 7.2, interface 9)         ``resets`` (step 17: frames at the
     the core keeps its earlier lambda                                                                               written lambda, fails on 1.2)
S8   A transfer held over a presetn pulse takes       medium   Fixed in release 1.3. A transfer whose access phase   crossing testbench (held START,
     effect: a held START starts a frame with the              is seen without its setup phase answers with          write and reads, fails on release
     reset geometry, which the software never wrote            PSLVERR and has no effect (interface 9)               1.2); runs ``resets`` and
                                                                                                                     ``interface_rules`` (step 8)
S9   A write made while the core is in reset is sent  low      Fixed in release 1.3 (documentation). A write's point crossing testbench (write made in
     up to 12 pclk cycles after rst_n rises, but the           is counted from the later of its ready cycle and the  core reset, presetn around the
     outcome table counts from its ready cycle only            rise of rst_n (interface 9)                           rise of rst_n)
R10  A spare flop with a tied clock pin is an         high     Each spare flop sits on an ungated leaf of its own    run r20 (trial of one spare of each
     unclocked register, and the ungated clk leaves            clock within the fanout limit, with a new leaf buffer kind: constrained, frozen, scan
     with room lie 520 to 670 um from the window               where none has room, named in base 1.4's clock tree   shift; base 1.4: 5 new leaf
     logic                                                     exception; the revision adds no sink (floorplan 6.3)  buffers, clock tree frozen against
                                                                                                                     1.3 but for spare cells); release
                                                                                                                     run r21 (both revisions)
R11  The window's limit flops have no reset in the    high     Each new register keeps its RTL register's reset:     release run r21 (the revision's
     RTL, while every flop of the kit has a reset              the limit flops keep the spare's reset pin tied high, equivalence proof and sign-off);
     pin                                                       the others join their reset tree (revisions 9)        run r20 (``spares_used.rpt``)
R12  The spare mix was taken from a change measured   medium   Mix from a dry run of the revision's release 1.3      run r20 (``make spare-dry-run``:
     on an older base                                          netlist update on the base 1.3 layout, by type, clock 105 gates and 9 flops in the
                                                               and reset; region b holds the change's own pclk and   window part, 5 gates and 2 flops
                                                               clk flops on top of its reserve; the used flops'      beside the APB registers); release
                                                               outputs carry the registers' names (floorplan 6.1)    run r21 (the revision's crossings)
R13  A spare count checked against the base's         medium   A least free count per region and revision, with      ``make spare-report`` in release
     figures fails on the revision                             freed cells counted as spares left (floorplan 6.4)    run r21 (passes on both layouts);
                                                                                                                     ``make spare-report-fault`` (a copy
                                                                                                                     of base 1.4 without region b's
                                                                                                                     spares fails)
R14  The power figure shows a memory port's access    high     The recovery is judged on the command's figure (at    run r22 (accesses of every port and
     power at the square of its duty, since MEN and            most 94.0 mW) and on an estimate that counts each     both figures of release 1.4); make
     REN share a net: the bank reads show 17.1 mW              memory port's accesses (at least 10% below release    power-check and its fault in release
     where counting gives 22.1 mW, so per-bank read            1.4's); REN and WEN stay on MEN's net                 run r25
     enables would overstate the saving
R15  Editing the window RTL breaks the edge clamp     medium   The patch is rebased onto the 2.0 RTL and applies     release run r25 from a clean clone
     patch, and the older releases' sources, taken by          without fuzz; the sources of releases 1.1 and 1.2 are (revision RTL built with patch -F0,
     reversing patches on rtl/, fail their checksums           taken from release 1.4's commit and checked against   crossing and reset crossing fault
                                                               their checksums                                       runs)
R16  The extra DRC rules on four layouts do not fit a medium   They run on both 2.0 layouts only, each started in    run r25 (start, end or limit and
     session                                                   the background as soon as its GDS exists, with a      markers of each run)
                                                               stated time limit
R17  A miss at 150 MHz leaves main without a signed-  high     Each failing fast-grade item would stand in           runs r27 and r29 (both grades met,
     off build of the release that it keeps                    ``signoff/pending`` with its figure and cause, and    no pending row; release run r29
                                                               release 3.0 be declared at the standard grade only    SIGNOFF PASS in all four
                                                               or main returned to release 2.0                       configurations)
R18  The extra DRC rules cannot check the released    medium   The runs start at the beginning of a session on GDS   ``eco/release_3.0_layout.md5`` and
     GDS within one session                                    whose checksums are recorded; the release run's       ``make check-layout-sums`` (its fault
                                                               rebuilt GDS must equal them (``make                   fails; r28's and r29's GDS equal
                                                               check-layout-sums``)                                  them); run r29 (extra rules pass on
                                                                                                                     both, 59 min each with 4 jobs)
R19  Hold at the slow corner is left out of the fast  medium   Base 3.0's hold repair covers both corners at the     runs r27, r28 (the command's hold items at
     grade's targets                                           fast grade's period, and sign-off times hold at the   every mode and corner pass at both
                                                               slow and the fast corner in both grades               grades: functional +0.173 ns slow,
                                                                                                                     +0.054 ns fast)
R20  The revision's reserve is too small and misses   medium   At least 0.6 ns of setup at 6.666 ns on the clamped   run r27 (dry run on the first base
     the coarse read row                                       read-row paths of both windows; the dry run on the    3.0 timed at 6.666 ns; clamped read
                                                               first base 3.0 timed at 6.666 ns before the base is   row of revision 3.0 +1.16 ns into
                                                               taken                                                 the banks, more into the coarse
                                                                                                                     memory)
==== ================================================ ======== ===================================================== ====================================
