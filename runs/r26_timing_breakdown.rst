==========================================================
r26: timing breakdown of release 2.0 at 6.666 ns (150 MHz)
==========================================================

1. Run
======

Both release 2.0 layouts of the dev build, whose DEFs are those of the
release run r25 (base ``e223fbb3``, revision ``aacaec3e``), were timed at
the fast grade's core period of 6.666 ns with nothing else changed: the
constraints of commit 6d83852, which take the period from ``CORE_PERIOD``
and have no slew bound yet, with every other margin of the specification
(uncertainty 50 and 220 ps, 5% OCV, port budgets in ns).

* The sign-off command with the configurations ``vp8_me_150`` and
  ``vp8_me_150_eco``, groups slack, electrical, clocks, sdc, constrained
  and exceptions (``--only``), every mode and corner.
* ``flow/timing_breakdown.tcl`` on each layout at the slow and the fast
  corner, each in a session of its own on the layout's extracted corner
  parasitics, tabulated by ``scripts/timing_breakdown.py``
  (``make timing-breakdown`` since then). Its worst slack reads up to
  0.05 ns apart from the command's, which extracts afresh.

The full tables, written by ``scripts/timing_breakdown.py``, are
``runs/r26_base_2.0_fast.txt`` and ``runs/r26_revision_2.0_fast.txt``.

2. Result by the sign-off command
=================================

Setup at the slow corner in the functional mode is the only item that
fails; every hold, recovery, removal, output and pulse-width item of both
modes at the three corners passes, and so do the electrical, clocks, sdc,
constrained and exceptions checks.

======================== =============================== ===============================
Item                     Base 2.0                        Revision 2.0
======================== =============================== ===============================
Setup, func, slow        -0.367 ns, 7 of 26,434          -0.431 ns, 10 of 26,445
                         endpoints, TNS -0.823 ns        endpoints, TNS -2.159 ns
Setup, func, typical     +2.274 ns                       +2.271 ns
Hold, func, slow         +0.227 ns                       +0.227 ns
Hold, func, fast         +0.079 ns                       +0.079 ns
Hold, shift, fast        +0.041 ns                       +0.042 ns
Recovery, func, slow     +1.035 ns                       +1.026 ns
======================== =============================== ===============================

3. Failing endpoints
====================

By the layout script at the slow corner (unit: the endpoint's first two
levels of hierarchy; start group: the startpoint's):

========== ======================== ======================== ======== ======== =====
Layout     Endpoint unit            Start group              WNS, ns  TNS, ns  Count
========== ======================== ======================== ======== ======== =====
Base       ``u_decision.u_split``   ``u_decision.u_split``   -0.370   -1.080   6
Revision   ``u_bank_4`` memory      ``u_window.u_reader``    -0.380   -0.580   2
Revision   ``u_decision.u_split``   ``u_decision.u_split``   -0.380   -1.080   6
Revision   ``u_bank_5`` memory      ``u_window.u_reader``    -0.370   -0.570   2
========== ======================== ======================== ======== ======== =====

No hold endpoint fails at either corner.

4. Worst paths
==============

The following table gives the worst paths of each cause, with the stage
that costs most. Skew is the launch clock's arrival less the capture
clock's, less the common path pessimism: a positive skew costs the path.

======================================= ===== ===== ============================================ =======
Path                                    Slack Depth Costliest stage                              Skew
======================================= ===== ===== ============================================ =======
Base: ``d3_above_cost[9]`` to           -0.37 30    ``sg13g2_o21ai_1`` driving 137 fF at 2.04 ns 0.16 ns
``d4_cost[12]`` (split loop)                        slew: 1.61 ns, and 0.68 ns of setup at the
                                                    register for a slow edge
Base: ``d2_context[1]`` to              -0.29 23    ``sg13g2_nand3_1`` driving 97 fF at 1.31 ns  0.15 ns
``d3_above_cost[14]`` (split loop)                  slew: 1.13 ns
Revision: ``read_row[5]`` to bank 4's   -0.38 15    ``sg13g2_buf_2`` driving 388 fF: 1.17 ns; a  0.32 ns
``B_ADDR[3]`` (edge clamp)                          ``sg13g2_buf_1`` driving 182 fF: 0.94 ns;
                                                    10 of the 15 stages are spares
======================================= ===== ===== ============================================ =======

Wires themselves take 0 to 2% of each data path; the long nets cost through
their drivers' delay and slew. What the issue expected holds: the base's
worst path ends at ``u_split.d4_cost[12]`` through an ``sg13g2_o21ai_1``
(137 fF at 2.04 ns slew by this extraction). The revision's worst path
runs through the edge clamp logic on spares. Its 0.32 ns skew is the
memories' planned early clock (0.5 ns lead, floorplan document, section
5), which costs every path into a memory and gives the paths out of one
their margin; on the register paths of the split loop the skew is 0.15 to
0.16 ns.

Paths into and out of the memories at the slow corner (worst of each
memory):

=========================== ============================== ==============================
Memory                      Out of it (read data captured) Into it (worst input)
=========================== ============================== ==============================
``u_window.u_bank_0`` to 7  +0.77 to +1.15 ns              base: +1.44 to +3.91 ns;
                                                           revision: -0.38 to +1.27 ns
``u_window.u_coarse``       +1.25 ns                       +4.51 ns; revision +3.49 ns
``u_window.u_current_0/1``  +0.80, +0.83 ns                +3.68, +3.91 ns
``u_decision.u_above_0/1``  +0.98, +1.07 ns                +4.33, +4.35 ns
=========================== ============================== ==============================

The memories' slow clock-to-output of about 5.3 ns is captured directly by
registers beside them, and these paths keep 0.77 ns at least.

5. Fixes by cause
=================

Cheapest first, each with the gain expected from this breakdown and its
cost. Runs r27 records what each gave.

=== ======================================== ============================== ==========================
No. Fix                                      Expected gain                  Cost
=== ======================================== ============================== ==========================
1   Synthesis, placement and repair at the   Split loop: the two weak       Some upsizing and buffers;
    fast period, with a transition bound of  drivers sized or buffered,     hold none; power a little
    15% of the grade's period (1.0 ns at     about 1.6 + 0.4 ns back on     from the faster repair
    the fast grade) on every net in the      ``d4_cost``, 0.8 ns on
    constraints                              ``d3_above_cost``; the base's
                                             row address tree sized too
2   Spare plan from the dry run on a first   Revision: the clamp's long     20 more spare cells in
    base 3.0, with more of the larger        row address branches on        region a (twice the new
    spare buffer (region a 30, region c 40   ``sg13g2_buf_4`` rather than   mapping's NAND2 and OAI21),
    ``sg13g2_buf_4``)                        ``sg13g2_buf_2``: about        20 in region c; no power
                                             0.2 ns a branch                (tied)
3   Split loop registers and their fan-in    Up to the loop's wire share    Placement settings;
    placed together                          (under 1%), not needed if 1    none taken
                                             suffices
4   Clock tree balanced between gated and    0.15 ns of skew on the split   Tree settings; none taken
    ungated leaves                           loop
5   RTL: the cost for each class of the      Half the loop's depth          A new RTL proof chain;
    left neighbour's vector in parallel,                                    none taken
    selected by the registered choice
=== ======================================== ============================== ==========================
