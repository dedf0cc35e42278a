.. ============================================================================
.. r16_release_build.rst    The whole flow from an empty folder, for release
.. ============================================================================

=====================================================
R16 The whole flow from an empty folder, for release
=====================================================

The flow of commit 97c7f26 was cloned into a new folder and built from an
empty ``build/`` by ``make views`` at 8 threads a stage. The views were
committed (21a195b) and ``make signoff RECORD=1`` ran in the same folder.
That first sign-off failed on one clock pin's slew. The stage
``13_clock_sinks`` was added (d3de1c5), ``make`` ran it and the stages after
it in the same folder, the views were committed again, and sign-off ran
once more. Every stage before ``13_clock_sinks`` is the one built from
empty. This build gives the figures of the README and of release 1.0.

Cause of r15's IR drop
======================

r15's VDD drop of 3.25% was read again on sign-off's voltage map of r15
(the voltage of every cell's supply pin, binned 8 um by 6 um). The band
from y 144 to 150 um reads 22.7 mV from x 152 to 208 um, flat, and falls to
2.5 mV towards x 112 um. Every other standard cell reads at most 9.0 mV
(x 184.6, y 90.5 um), and the SRAMs' supply pins at most 12.7 mV. A flat drop along one
band, fed from one end, is a rail without vias.

The supply shapes of r15's ``3_pdn.odb`` confirm it. The notch starts at
y 145.6 um. The top row of the foot under the notch has its VDD rail at
y 145.53 um, and the M5 VDD straps end at y 145.548 um, a spacing short of
the notch's obstruction. pdngen puts the M2 to M5 via stack on every rail
that an M5 strap crosses with room for the via (at y 144.99 um, for
example), but none on the rail at 145.53 um, which the strap overlaps by
only 9 nm. That rail, 83 um of 18 nm M2 from x 124.8 to 207.4 um, is fed
only from the long leg at its west end.

The r15 record put the cause on the horizontal M6 straps, which end at
y 140.9 um in the foot. That reading, made from ``flow/pdn.tcl`` alone, was
wrong: the M5 straps carry the current from y 140.9 um to every rail with a
via.

Changes against r15
===================

=============================== ============================================ ==========================================
Class                           Cause                                        Fix (stage)
=============================== ============================================ ==========================================
static IR drop, 3.25% on VDD    the foot's top rail under the notch has no   rows whose top rail lies within half a
(r15)                           via to M5 and hangs from the long leg        row of the notch are cut back to the long
                                through 83 um of M2                          leg (``floorplan.tcl``); the rail is then
                                                                             drawn only where a row needs it
ECO route restart after         a restart in the same session held 244       a restart runs 8 passes and leaves the
DRT-1231 (r15)                  markers for 60 passes                        rest to ``12_reroute`` (``eco.tcl``)
=============================== ============================================ ==========================================

The change costs one row of 0.27 um by 83 um of placement, 22 um^2. On the
new ``3_pdn.odb`` the VDD rail at y 145.53 um ends at x 124.79 um, and the
foot's top rail under the notch is the VSS rail at y 145.26 um, which has a
via stack at every M5 VSS strap.

Hold repair one corner a session
================================

r14 measured that one corner a session saves 775 of 3,770 hold buffers and
52 um^2 of cell area at global route. Its power was measured for this
record on the two global-routed databases of r14 (r12's flow, and the
trial of one corner a session, whose scripts were not kept), with placement parasitics, an input activity of
0.1 and the SS scene, in one session each:

=============================== =============== ===============
Figure                          both corners    one corner a
                                                session
=============================== =============== ===============
Hold buffers                    3,770           2,995
Combinational power             67.236 mW       67.204 mW
Total power                     81.146 mW       81.114 mW
=============================== =============== ===============

The saving is 0.03 mW, 0.04% of the block. The change needs the same split
in the ECO stage and a rebuild through sign-off, which did not fit beside
this build, so it stays on its branch and is listed as open.

Flow
====

.. code-block:: text

   [flow] 1_synth done in 279 s                   same netlist as r15 (64,722 cells at sign-off)
   [INFO RSZ-0032] Inserted 3287 hold buffers.    (9_cts; r15: 3,374)
   [INFO RSZ-0032] Inserted 252 hold buffers.     (9_shift_hold; r15: 358)
   10_global_route: setup clk_core +3.2 ps, hold +9.9 ps, overflow 0 / 0 / 0
   [INFO RSZ-0032] Inserted 123 hold buffers.     (10_global_route)
   [flow] 10_global_route done in 1163 s
   [flow] 11_detail_route done in 3547 s          0 markers
   eco before: setup 12.7 ps, hold -7.5 ps
   [INFO RSZ-0032] Inserted 309 hold buffers.
   eco: 321 cells new, resized or moved, 632 nets to route, 311 wires removed
   eco: 632 nets routed again, 311 wires removed, 122 s to repair and guide, 2115 s to route
   [flow] 12_eco done in 2379 s                   0 markers
   reroute: the ECO left 0 markers
   vt_eco: 8 cells to RVT for hold, 1 endpoints still below 0
   vt_eco: shift hold -0.3 ps, setup 726.6 ps

The ECO's route ran without DRT-1231 and left no marker, so ``12_reroute``
only copied its database (46 s), and the capped restart was not exercised.
The shift hold figure of the threshold-swap stage is the flow's, with the
scan inputs' budgets 10 ps tighter than at sign-off.

First sign-off
==============

``make signoff RECORD=1`` at 21a195b:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1053 s
   FAIL  clocks       11 of 13 items passed, 718 s
         fail slew/func/TT: 84.519 ps (at most 60),
         u_channelizer.u_obs.boxcar_down_q[17]$_DFF_P_/CLK; 1 of 4636 pins over
         fail slew/shift/TT: 84.519 ps (at most 60), the same pin
   SIGNOFF FAIL iqmc (not signed off): 27 passed; failed: clocks

The IR drop is 1.81% on VDD (12.7 mV at the supply pins of the capture SRAM
``u_cap_ref_2``) and 1.79% on VSS, against 3.25% and 1.79% in r15: the
foot's top row no longer sets it. Setup was +12.6 ps and hold +0.08 ps
(shift, FF).

Clock sink on a branch
======================

Read in ``9_cts.odb`` and every later database: the register
``u_channelizer.u_obs.boxcar_down_q[17]`` at (70.4, 5.4) um has its clock
pin on ``clknet_3_0_0_u_channelizer.mix_clk``, a branch of the mixer's
clock tree that drives nine leaf buffers and a dummy load over x 60 to
120 um, with 21 fF of wire. Its driver is at (106.3, 19.7) um. Every other
register of that branch hangs from a leaf buffer. The flow's timer reads
83.6 ps of slew at SS on that pin on the first final database, and 89.1 ps
on the reroute's extraction. No repair of the flow changed it, and the
project's clock-tree check measures insertion delay and skew, not slew.

The new stage ``13_clock_sinks`` (``flow/clock_sinks.tcl``) moves every
register clock pin that lies on a net that also feeds clock buffers, with
more than 50 ps of slew at SS, to the nearest buffer of that net whose own
net feeds registers only, and routes the two nets again. On r16 it moved
one pin:

.. code-block:: text

   clock_sinks: u_channelizer.u_obs.boxcar_down_q\[17\]$_DFF_P_/CLK 89.1 ps on
                clknet_3_0_0_u_channelizer.mix_clk to clknet_leaf_85_u_channelizer.mix_clk
   [INFO DRT-0199]   Number of violations = 133.   (first pass; 112 in the third)
   [INFO DRT-0199]   Number of violations = 0.     (fourth pass)
   clock_sinks: u_channelizer.u_obs.boxcar_down_q[17]$_DFF_P_/CLK now 20.6 ps at SS
   clock_sinks: setup 12.7 ps, hold -42.6 ps

The stage took 36 minutes, most of it in the router's first two passes over
the whole block. The hold figure that the stage prints is wrong. The
database and extraction that it saved, read in a new session, give setup
+12.7 ps and hold +5.7 ps in ``func`` and hold 0.0 ps in ``shift`` (the
flow's budgets), with no path below 0; the moved register's hold is +24.0 ps
at its scan input and +52.0 ps at its data input. The stage reconnects the
pin through OpenDB, and the timer of the same session was not seen to
follow; the cause was not traced. A later build should move the pin with
the timer's own commands.

The cause lies in the clock-tree stage, which left the register on a
branch. The fix there would change every later stage, so it waits for the
next full rebuild; the new stage stays in the flow as the check and repair
of the routed trees.

Second sign-off
===============

``make views`` in the same folder ran ``13_clock_sinks`` and the stages after
it, the views were committed (a66342b), and ``make signoff RECORD=1`` ran at
a66342b:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       13 of 13 items passed
         slew/func/TT: 38.462 ps (at most 60), u_gearbox.pack_data[26]$_DFFE_PP_/CLK
   PASS  rtl          7 of 7 items passed, 930 s
         note: not a full proof: 610 of 16565 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.8114 % (at most 3), 12.7 mV at u_cap_ref_2.u_macro (184.864, 115.152)
         drop/VSS: 1.7937 % (at most 3), 12.6 mV at u_cap_ref_2.u_macro (184.864, 114.768)
   PASS  drc          3 of 3 items passed, 1380 s
   SIGNOFF PASS iqmc: 28 passed; not applicable: lock, frozen, antenna, levels,
   faults, record

Lock is not applicable in the clone, which has no locked files beside it; in
the project's own checkout ``signoff run signoff/iqmc.toml --only lock``
passed (2 of 2). ``runs/signoff.csv`` is recorded from this run.

The own checks on the final layout, from the same ``make signoff``:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 4609 flops (6_final)
   fourstate: PASS 9376 clk_core and 834 clk_ring edges, 0 and 0 with an unknown output
   clock_tree: PASS func insertion/skew ps core 218/54, half 300/37, qtr 355/67,
               ring 110/2; shift core 211/54, half 217/37, qtr 274/67, ring 126/2
   slvt_share: PASS 11.2% SLVT of 70600 cells, limit 28%
   utilization: PASS 53.1% over the L, band 52% to 54%
   notch: PASS
   liberty_check: FAIL slow 1 over 3.0 ps or missing, such as ring_out_data[4]
                  rising_edge rise: model 312.1 ps, block 315.6 ps; worst -0.00 ps
                  at inputs, -3.58 ps at outputs

The Liberty check fails by 0.58 ps on one clock-to-output arc at SS, where
r15 read 2.6 ps on ``ring_out_data[2]``. The models were not changed and the
margin was not widened; the miss is listed in ``signoff/pending`` under the
check's own name, which sign-off does not judge and which lets ``make
final-checks`` pass only while the check still fails. ``make signoff``
therefore exited 1 at a66342b.

Results
=======

================================ =============== =============== =========
Figure                           r15             r16             Limit
================================ =============== =============== =========
Setup slack, worst               +22.0 ps        +12.7 ps        0
Hold slack, worst                +0.7 ps (shift) +0.07 ps        0
                                                 (shift)
Hold slack, func, FF             +9.8 ps         +5.7 ps         0
Signal pins over 0.32 ns at SS   0               0               0
Clock slew at TT                 45.1 ps         38.5 ps         60
Static IR drop, VDD              3.25%           1.81%           3%
Static IR drop, VSS              1.79%           1.79%           3%
Power at TT                      84.9 mW         84.9 mW         none
Wire length                      715,185 um      715,180 um      none
Cells                            70,572          70,600          none
Liberty check, worst arc         2.6 ps          3.58 ps         3 ps
================================ =============== =============== =========

Worst paths
===========

From ``make worst-paths`` on the final layout (setup at SS, hold at FF, one
corner a session):

========= ========= ========= ========== ============== ===================================================
Mode      Check     Clock     Slack (ps) Class          Start and end
========= ========= ========= ========== ============== ===================================================
func      setup, SS clk_core  +12.7      filter tap sum ``u_filter.u_tree_quadrature.sum_row[0]`` to
                                                        ``u_filter.quadrature_low_carry``
func      setup, SS clk_half  +231.2     other          ``u_channelizer.u_ref.sample_q[9]`` to
                                                        ``u_channelizer.u_ref.q_sin[30]``
func      setup, SS clk_qtr   +300.3     tap load       ``u_tap_ctrl.load_ack`` to ``u_merge.load_done``
func      setup, SS clk_ring  +5000.1    port           ``ring_in_valid`` to ``u_ring_node.req_wdata[20]``
shift     setup, SS scan_clk  +5270.4    port           ``u_regs.basis_staging[15]`` to ``scan_out[12]``
func      hold, FF  clk_core  +10.0      other          ``u_gearbox.pack_data[91]`` to
                                                        ``u_gearbox.obs_data[13]``
func      hold, FF  clk_half  +6.4       other          ``u_channelizer.u_obs.boxcar_down_q[11]`` to
                                                        ``u_channelizer.chan_obs_down[23]``
func      hold, FF  clk_qtr   +5.7       other          ``u_correlator.sum_i[3][21]`` to
                                                        ``u_correlator.live_we``
func      hold, FF  clk_ring  +11.8      other          ``u_ring_node.response_data[1]`` to
                                                        ``u_ring_node.response_data[11]``
shift     hold, FF  scan_clk  +0.1       other          ``u_gearbox.pack_addr[3]`` to
                                                        ``u_capture.write_addr[3]``
========= ========= ========= ========== ============== ===================================================

The clk_core setup path is again the filter's tap sum, now in the
quadrature tree: 16 stages, 805.5 ps in cells and 9.0 ps in wires. The worst
shift hold path is the gearbox's packed write address into the capture
unit, a crossing between domains that share scan_clk in shift.

Release run
===========

``signoff run signoff/iqmc.toml -j 8 --release --out build/signoff/release``
at a66342b, on the same build, after ``make signoff``:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS iqmc: 29 passed; not applicable: lock, frozen, antenna, levels,
   faults

Not run
=======

The build was not one uninterrupted ``make signoff`` from an empty folder:
``13_clock_sinks`` was added after the first sign-off, and the views were
committed twice, each time in the same folder. The hold repair of r14 (one
corner a session) and a shift hold repair after the global route's slew
repair are not in this build. The clock-tree stage's cause of the branch
sink was not fixed, since that needs a full rebuild. The Liberty models'
clock-to-output arcs were not changed.

With the Liberty check's row in ``signoff/pending`` (commit 7916612),
``make final-checks`` ran again on the same layout: scan shift, four-state,
clock trees, SLVT share, utilization and notch pass with the figures above,
the Liberty check fails the same way and is marked ``(pending)``, and the
target exits 0.
