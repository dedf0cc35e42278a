.. ============================================================================
.. r39_release_run.rst    Release run of release 2.0
.. ============================================================================

===============================
R39 Release run of release 2.0
===============================

Commit b7947b1 holds the flow of r36 (commit 1cf2428), the views and
``runs/signoff.csv`` of r36's build, an empty ``signoff/pending`` and
documents. It was cloned into a new folder with an empty ``build/``, and one
``make signoff RECORD=1`` built every stage, the views and the sign-off run,
then ran the own checks and the worst-path report, and exited 0 after 3 h 9
min. ``signoff run signoff/iqmc.toml --release`` followed on the same build.
Both ended in SIGNOFF PASS. This is the release run of release 2.0.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  slack        48 of 48 items passed, 321 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  clocks       13 of 13 items passed, 522 s
   PASS  mutants      2 of 2 items passed, 1107 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqmc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/iqmc.toml --release`` on the same build took 870 s:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqmc: 30 passed; not applicable: frozen, antenna, levels, faults

The recorded figures equal the committed ``runs/signoff.csv``, and the
checkout was left with no changed file. Every own check of ``make
final-checks`` passed:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 4568 flops (6_final)
   fourstate: PASS 9376 clk_core and 834 clk_ring edges, 0 and 0 with an unknown output, 0 ring errors (rtl)
   clock_tree: PASS func PASS insertion/skew ps core 266/23, half 361/30, qtr 385/60, ring 271/7, ...
               shift PASS insertion/skew ps core 267/23, half 284/30, qtr 310/60, ring 300/7, ...
   slvt_share: PASS 8.4% SLVT of 53102 cells (LVT 10725, RVT 37926, SLVT 4451, other 0), limit 28%
   utilization: PASS 53.8% over the L (57611 cells 7357 um2, 18 macros 16311 um2, L core 44010 um2), band 52% to 54%
   notch: PASS 592150 instances, 56179 routed nets, 82889 supply shapes, notch (119.5 139.4) to (199.2 278.9) um
   clock_branches: PASS no register clock pin on any of 188 branch nets
   liberty_check: PASS margin 3.0 ps; slow 768 arcs, worst +0.00 ps at inputs, +2.10 ps at latest outputs (max model,
                  ring_out_data[0] rising_edge rise), +2.10 ps at earliest outputs (min model, ring_out_data[0])

Bad inputs of the own checks
============================

``make check-cases`` on this build, at b7947b1, took 37 min and exited 0.
Each of its 23 bad inputs failed on its own finding. The Liberty check's
``driver_table_output``, which passed on release 1.2's layout (inside the 3
ps margin), now fails as it must:

.. code-block:: text

   tests/cases/liberty_check/driver_table_output.tcl: liberty_check: FAIL slow 1 over 3.0 ps or missing, such as
       max model, ring_out_data[4] rising_edge rise: model 492.9 ps, block 496.5 ps; ...

The same layout as r36
======================

The final DEF equals r36's byte for byte, and so does every database from
synthesis to ``9_shift_hold``. The SPEF differs only in its date line and
the GDS only in its library and structure dates. ``10_global_route.odb``
and the later databases differ in their bytes only: the global route's
instances, masters, places, orientations, connections and route guides are
the same in a dump of each, the detailed route's DEF equals r36's, and the
logs of the global route, the detailed route and the ECO are the same line
for line but for times. So every figure of r36's record (``runs/
r36_release_build.rst``) holds for this build, and the views equal the
committed ones (``rebuilt``, 10 of 10). The picture ``runs/r39_final.png``
differs from r36's only in the commit that it names.

Figures
=======

The following table gives sign-off's figures and the own checks' on the
final layout.

=================================== =========================================
Figure                              r39
=================================== =========================================
Setup, func SS / TT / FF            +52.2 / +177.3 / +246.9 ps
Setup, shift SS                     +730.9 ps
Hold, func SS / TT / FF             +28.9 / +16.8 / +7.5 ps
Hold, shift SS / TT / FF            +28.9 / +16.8 / +6.7 ps
Pins over 0.32 ns slew, SS          0 (worst 0.257 ns)
Clock slew at TT                    36.4 ps
clk_core, clk_half, clk_qtr, ring   266, 361, 385, 271 ps insertion; 23, 30,
(func, SS)                          60, 7 ps skew
The same in shift                   267, 284, 310, 300 ps; 23, 30, 60, 7 ps
Utilization over the L              53.8%
Cells after synthesis, placed       50,528, 53,102
Cell area                           7,225.5 um2
Routed wire, vias                   613,565 um, 627,775
Static IR drop, VDD and VSS         2.27%, 1.54%
SLVT share                          8.4%
Workload power at TT (estimate)     75.48 mW
DRC, LVS, router markers            0, pass, 0
Mutants, lines, branches            30 of 30 and 19 of 20 with both benches,
                                    99.2%, 98.5%
=================================== =========================================

Worst paths
===========

``make worst-paths`` gives the worst path of each clock in each mode.

.. code-block:: text

   mode  corner check clock       slack  class            startpoint -> endpoint
   func  SS     setup clk_core     52.2  port             obs_in_data[29] -> u_gearbox.obs_data[29]
   func  SS     setup clk_half    159.8  other            u_channelizer.u_ref.sine[5] -> u_channelizer.u_ref.i_sin[30]
   func  SS     setup clk_qtr     172.8  tap load         u_tap_ctrl.load_ack -> u_merge.load[0]
   func  SS     setup clk_ring   5093.9  port             ring_in_data[7] -> u_ring_node.byte_count[0]
   func  FF     hold  clk_core     10.2  filter tap sum   u_filter.u_tree_quadrature.sum_row[27] -> ...carry_row[27]
   func  FF     hold  clk_half      7.5  other            u_capture.ref_sample[6] -> u_cap_ref_3.u_macro
   func  FF     hold  clk_qtr       9.8  other            u_correlator.product_i[23] -> u_correlator.sum_q[3][26]
   func  FF     hold  clk_ring     10.0  other            u_rstgen.u_sync_core_ring_last.u_first -> ...u_second
   shift SS     setup scan_clk   5271.9  port             u_correlator.sum_i[0][12] -> scan_out[9]
   shift FF     hold  scan_clk      6.7  other            u_gearbox.pack_last -> u_capture.write_last

The worst setup path
====================

Setup at SS fell from r30's +79.3 ps to +52.2 ps, and the port
``obs_in_data[29]`` alone fell from +175.7 ps to +52.2 ps. The first hold
session of the tree stage (``9_hold_fast``, FF) put two HB4xp67 delay cells
on the path, one beside the input buffer at the notch edge and one 17 um
south of it, which drives the remaining 33 um of wire to the gearbox register
(6.7 fF, 130 ps of slew at SS). r30, without the delay cells, had five
BUFx2 there. The path now has +81.3 ps of hold at FF, against +41.1 ps in
r30, about 75 ps more than the +6 ps that the flow aims at, and the two
cells take 267 ps at SS:

.. code-block:: text

                              0.4450    0.7146 v input external delay
     1    0.5580    0.0312    0.1019    0.8189 v hold10310/Y (HB4xp67_ASAP7_75t_R)
     1    2.4162    0.0175    0.0323    0.8512 v input126/Y (BUFx2_ASAP7_75t_L)
     1    6.6796    0.1296    0.1649    1.0162 v hold10311/Y (HB4xp67_ASAP7_75t_R)
                    0.1301    0.0053    1.0215 v u_gearbox.obs_data[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The slack meets its limit, so the flow was not changed for it.

Slew repair at the global route
===============================

``scripts/slew_misses.tcl``, which now reads the repair margins from the
flow's stages, was run on r36's ``9_shift_hold``, which equals this build's,
and gave the global route's first repair exactly as the stage does:

.. code-block:: text

   [INFO RSZ-0034] Found 389 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0039] Resized 90 instances.
   [INFO RSZ-0038] Inserted 735 buffers in 356 nets.
   slew_misses: 434 nets above 80% of their slew limit on the routed guides

The following table gives the 434 nets by driver. The slews are the median
worst pin slew with placement parasitics and on the routed guides, and no
net was over the placement repair's 10% margin at placement.

================= ==== ======== ======= ====== ============= ============ ============
Driver            Nets Buffered Resized Fanout Routed length Placed slew  Routed slew
================= ==== ======== ======= ====== ============= ============ ============
combinational     141  135      5       1      148 um        155 ps       297 ps
repair buffer     149  113      10      2      207 um        121 ps       230 ps
synthesis buffer  134  99       70      1      130 um        148 ps       298 ps
register output   10   9        5       6      148 um        187 ps       313 ps
================= ==== ======== ======= ====== ============= ============ ============

By place, 232 are top-level nets in the west column, 108 and 82 belong to
the frozen and live correlator macros' wrappers there, and 12 lie elsewhere.
By length, 246 are 100 to 200 um long and 150 longer. No tie cell and no
hold buffer drives one, where r30 had two tie nets and 48 hold-buffer nets
among 812 (r33). The misses are long nets between the SRAMs of the west
column, whose routed slew is about twice their placement estimate.

Stage times
===========

The stages took the following times: synthesis 179 s, floorplan to spares
440 s, clock trees 798 s, hold sessions 171 s, global route 1,402 s,
detailed route 3,504 s, hold after the route 106 s, ECO 2,063 s (of it
1,849 s of route, in one session), reroute 38 s (no marker left), threshold
swaps 143 s, final stage 96 s, views 425 s, and sign-off 1,107 s. That is 2 h
29 min to the final layout. Beside the build ran the slew table above (8
threads, during synthesis to the clock trees), a CI run (1,411 s, during the
detailed route) and the gearbox proofs (one thread), so the clock-tree,
global-route and ECO stages took longer than in r36. Every stage pins its
own thread count, and the layout equals r36's.

Not run or not checked
======================

- The tree stage's estimate of clk_qtr's earliest sinks, the SRAMs, misses
  the 15 ps agreement by 1.6 ps in func and 5.2 ps in shift (r36).
- The global route's hold repair still sees both corners in one mode (r38).
- The slew-miss table comes from r36's databases, which equal this build's
  up to ``9_shift_hold``; the script was not run on this build's own.
- The setup trace above was read on r36's final layout, whose DEF equals
  this build's.
