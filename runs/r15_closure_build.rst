.. ============================================================================
.. r15_closure_build.rst    The whole flow from an empty folder, for closure
.. ============================================================================

====================================================
R15 The whole flow from an empty folder, for closure
====================================================

The flow of commit 6c88e2f was cloned into a new folder and built from an
empty ``build/`` by ``make signoff RECORD=1 THREADS=6`` at 8 threads a stage.
The run was stopped once after ``12_eco`` (commit 07baed9 added a stage) and
once after ``make route views`` (the views were committed at 901a2cd), and
``make`` went on each time in the same folder, which rebuilt only the stages
whose inputs had changed. Every stage before ``12_reroute`` is therefore the
one built from empty. Sign-off ran twice on the final layout: once in
``make signoff`` at 901a2cd, and once, after the configuration change below,
by ``signoff run --record`` at 3f2ae8e. This build gives the figures of the
README.

Changes against r12
===================

The following table lists each change of this build and the cause it
answers.

=============================== ============================================ ==========================================
Class                           Cause                                        Fix (stage)
=============================== ============================================ ==========================================
signal slew, 2 pins over        the ECO removed every signal wire and routed only the nets on new, resized or moved
0.32 ns at SS (r12)             the block again; its new long wires were     cells lose their wires (``eco.tcl``,
                                never repaired                               r13); global route repeats its slew
                                                                             repair after timing repair
RTL check, recoded state        synthesis recoded five state machines, which synthesis keeps the RTL's state codes
registers unpaired in one of    the check paired in two runs of three        (``-nofsm``, ``config.mk``)
three runs (r12)
spare cells                     none                                         648 tied-off gates in 54 groups over the
                                                                             filter and the estimator (``spares.tcl``)
views                           SS and FF models only; port budgets in the   SS, TT and FF, each corner alone, without
                                models' sessions raised clock-to-output by   port budgets, loads or derates; LEF
                                15 to 17 ps                                  obstructions over the L only; committed
=============================== ============================================ ==========================================

The hold repair with one corner a session (r14) is not in this build.

Flow
====

.. code-block:: text

   [flow] 1_synth done in 233 s                   64,722 cells (r12: 64,905)
   [INFO RSZ-0032] Inserted 3374 hold buffers.    (9_cts; r12: 3,159)
   [INFO RSZ-0032] Inserted 358 hold buffers.     (9_shift_hold; r12: 516)
   10_global_route: setup clk_core +7.9 ps, hold +10.1 ps, overflow 0 / 0 / 0
   [INFO RSZ-0034] Found 4 slew violations.       (second slew repair)
   [flow] 11_detail_route done in 2663 s          0 markers
   eco before: setup 22.0 ps, hold -4.7 ps
   [INFO RSZ-0032] Inserted 109 hold buffers.
   eco: 120 cells new, resized or moved, 234 nets to route, 114 wires removed
   [INFO DRT-0199]   Number of violations = 244.  (second pass)
   [ERROR DRT-1231] Pin u_filter.u_tree_quadrature.held\[0\]\[317\]$_DFF_P_/SI
                    does not have access point
   eco: route attempt 1 stopped on 1 blocked pins, their nets lose their wires
   [INFO DRT-0199]   Number of violations = 244.  (every pass to the 64th)
   [flow] 12_eco done in 3599 s                   244 markers
   reroute: the ECO left 244 markers
   [INFO DRT-0199]   Number of violations = 136.  (first pass)
   [INFO DRT-0199]   Number of violations = 0.    (fourth pass)
   [flow] 12_reroute done in 1826 s
   vt_eco: 13 cells to RVT for hold, 1 endpoints still below 0
   vt_eco: u_sequencer.merge_step[3]$_SDFFE_PP0P_/SI hold -15.5 ps

The ECO's route stopped on DRT-1231 at a scan input that no repair had
touched. The stage then removed that net's
wires and routed again in its own session, where the router passed over its
244 markers 60 times without working them. A new stage, ``12_reroute``,
routes the ECO's result again in a new session wherever the ECO left
markers, and took them to 0 in four passes. The ECO stage is therefore 60
minutes and the new stage 30, against 73 for r12's full reroute.

The shift hold miss of the threshold-swap stage is the flow's figure, with
the scan inputs' budgets 10 ps tighter than at sign-off. The path runs from
``scan_in[14]`` to the first flop of chain 14, in clk_qtr, through two
BUFx12f wire buffers that global route's slew repair inserted after the
shift hold repair of ``9_shift_hold`` (read in the saved databases). Sign-off
passes it; its worst shift hold is +0.7 ps on another path (see the worst
paths below).

Sign-off
========

The first sign-off, in ``make signoff`` at 901a2cd:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   FAIL  rtl          4 of 6 items passed
         fail registers: 193 of 4657 registers' next states differ from the RTL
         note: 3 registers of the final netlist have no partner:
         u_sequencer.status_phase[0], u_sequencer.status_phase[1],
         u_sequencer.status_phase[2]
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.2473 % (at most 3), 22.7 mV at hold13321 (163.701, 145.53)
   SIGNOFF FAIL iqmc (not signed off): 26 passed; failed: rtl, ir

The RTL check was run alone on the same files and failed the same way in
218 s, so this result does not depend on the load. The RTL decodes the
sequencer's ``status_phase`` from its ``state`` after the state register.
Synthesis registers the decode instead, with its input taken from the
state's next value (read in the synthesized netlist), so the netlist holds
three registers that the RTL lacks. With ``u_sequencer.state*`` listed under
``[[retimed]]`` the check, run alone, passed: 7 of 7 items, with 592 of
16,565 compare points resting on 20,000 random cycles.

The static IR drop of VDD is 3.25% against 3%. The worst point is where r12
had its worst (2.49%): the top row of the foot, under the notch, where the
foot's M9 supply straps end at y 144.6 um. Why the drop there rose by 0.76
points was not analysed; this build's placement differs from r12's, and the
tree has 215 more hold buffers. Straps that reach the notch's edge need a new
grid and a full rebuild, so the item is pending.

The second sign-off, ``signoff run signoff/iqmc.toml -j 6 --record`` at
3f2ae8e, with the state listed and the IR drop in ``signoff/pending``, on the
same build while CI ran beside it:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1339 s
         note: not a full proof: 592 of 16565 compare points rest on 20000
         random cycles
   OPEN  ir           1 of 2 items passed
   SIGNOFF OPEN iqmc (not signed off): 27 passed; open: ir; not applicable:
   lock, frozen, antenna, levels, faults, record

The RTL check gave the same verdict alone (341 s) and under load (1,339 s).
Lock is not applicable in the clone, which has no locked files beside it; in
the project's own checkout ``signoff run --only lock`` passed (2 of 2).
``runs/signoff.csv`` is recorded from this run.

The own checks on the final layout all pass:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 4609 flops (6_final)
   fourstate: PASS 9376 clk_core and 834 clk_ring edges, 0 and 0 with an unknown output
   clock_tree: PASS func insertion/skew ps core 235/49, half 300/28, qtr 355/67,
               ring 110/2; shift core 228/49, half 218/28, qtr 274/67, ring 126/2
   slvt_share: PASS 11.2% SLVT of 70572 cells, limit 28%
   utilization: PASS 53.1% over the L, band 52% to 54%
   notch: PASS
   liberty_check: PASS margin 3.0 ps; worst output arc 2.60 ps (ring_out_data[2], SS)

Results
=======

The following table compares r12 and r15 on sign-off's figures.

================================ =============== =============== =========
Figure                           r12             r15             Limit
================================ =============== =============== =========
Setup slack, worst               +9.6 ps         +22.0 ps        0
Hold slack, worst                +0.9 ps (shift) +0.7 ps (shift) 0
Hold slack, func, FF             +5.7 ps         +9.8 ps         0
Signal pins over 0.32 ns at SS   2               0               0
Clock slew at TT                 35.3 ps         45.1 ps         60
Static IR drop                   2.49%           3.25%           3%
Power at TT                      85.0 mW         84.9 mW         none
Wire length                      718,437 um      715,185 um      none
Cells                            70,417          70,572          none
Hold buffers                     4,214           3,887           none
================================ =============== =============== =========

Worst paths
===========

The following table gives the worst path of each clock in each mode, from
``make worst-paths`` on the final layout (setup at SS, hold at FF, one
corner a session).

========= ========= ========= ========== ============== ===================================================
Mode      Check     Clock     Slack (ps) Class          Start and end
========= ========= ========= ========== ============== ===================================================
func      setup, SS clk_core  +22.0      filter tap sum ``u_filter.u_tree_inphase.carry_row[0]`` to
                                                        ``u_filter.inphase_low_carry``
func      setup, SS clk_half  +234.2     other          ``u_channelizer.u_ref.sample_i[0]`` to
                                                        ``u_channelizer.u_ref.i_cos[30]``
func      setup, SS clk_qtr   +323.7     tap load       ``u_tap_ctrl.load_ack`` to ``u_merge.load_done``
func      setup, SS clk_ring  +5005.4    port           ``ring_in_valid`` to ``u_ring_node.req_wdata[27]``
shift     setup, SS scan_clk  +5247.0    port           ``u_correlator.live_ce[0]`` to ``scan_out[10]``
func      hold, FF  clk_core  +10.3      filter tap sum ``u_filter.u_tree_quadrature.held[0][320]`` to
                                                        ``u_filter.u_tree_quadrature.held[0][372]``
func      hold, FF  clk_half  +10.2      other          ``u_capture.replay_ref[0]`` to
                                                        ``u_channelizer.u_ref.sample_q[0]``
func      hold, FF  clk_qtr   +9.8       other          ``u_correlator.sum_q[3][12]`` to the write data of
                                                        ``u_corr_live_3``
func      hold, FF  clk_ring  +11.2      other          ``u_ring_node.response_data[10]`` to
                                                        ``u_ring_node.response_data[15]``
shift     hold, FF  scan_clk  +0.7       other          ``u_ring_node.req_wdata[23]`` to
                                                        ``u_regs.local_wdata[23]``
========= ========= ========= ========== ============== ===================================================

The clk_core setup path, the block's worst, is the filter's tap sum: 16
stages, 805.0 ps in cells and 7.9 ps in wires, launched at 281.0 ps and
captured at 258.6 ps of clock latency, with 26.5 ps of setup time, 27.0 ps of
uncertainty and 21.8 ps of reconvergence credit. The worst shift hold path
is the ring request's write data into the register map, a crossing that
shares scan_clk in shift.

Next
====

The grid's horizontal M6 straps lie at y 0.513 um plus multiples of 5.4 um,
so the last one in the foot is at y 140.9 um and the next falls in the notch,
where the grid is cut. The top rows of the foot, up to y 145.6 um, are then
fed only through the rails and the vertical M5 straps. This was read from
``flow/pdn.tcl`` and not checked on the layout; an M6 strap just below the
notch's edge is the first thing to try. The next rebuild also takes the hold
repair of r14, split in the ECO stage too, and a shift hold repair after the
global route's slew repair.

Not run
=======

The release run (``signoff run --release``) was not run on this build,
because sign-off is not passed. The hold fix of r14 and a grid whose straps
reach the notch's edge wait for the next full rebuild.
