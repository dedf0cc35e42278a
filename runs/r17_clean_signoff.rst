.. ============================================================================
.. r17_clean_signoff.rst    make signoff from an empty folder
.. ============================================================================

==========================================
R17 make signoff from an empty folder
==========================================

Commit 6b2925b was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff RECORD=1`` ran at 8 threads a stage. It
built every stage from synthesis to the views, and its sign-off failed on
one check, ``rebuilt``: both committed SDC files differed from the built ones
in the order of the SRAM derates. The fix is in the view stage alone
(53db3cb). The same folder was brought to 53db3cb, and ``make signoff
RECORD=1`` rebuilt only the views and ran sign-off, the own checks and the
worst-path report. ``signoff run --release`` followed on the same build.
This run gives the figures of the README and of release 1.1.

Changes against r16
===================

=============================== ============================================ ==========================================
Class                           Cause                                        Fix (stage)
=============================== ============================================ ==========================================
Liberty check, 3.58 ps over on  ``write_timing_model`` builds a clock-to-    every clock-to-output table (delay and
``ring_out_data[4]`` at SS      output table from the output driver's own    transition) is replaced by the block's
(r16)                           table and leaves out the wire from driver    own arrival and slew at the port, timed
                                to pin: 590 ohm and 7.1 fF on that port      at each load of the axis
                                                                             (``views_corner.tcl``, 6b2925b)
SDC views unequal to a rebuild  the derate sort's pattern was quoted, so     pattern braced; the stage fails if it
(r17, first sign-off)           its bracket opened a character class and     sorts no derate (``views_mode.tcl``,
                                nothing was sorted                           53db3cb)
=============================== ============================================ ==========================================

Neither change touches a layout stage. The Liberty check now reads the
tables at the SDC's 5 fF, between two points of their axis, and has a third
bad input, a table 3.6 ps early (``tests/cases/liberty_check/``).

On r16's layout, before the build, the check gave:

.. code-block:: text

   new models: liberty_check: PASS margin 3.0 ps; slow 384 arcs, worst -0.00 ps at
               inputs, +1.09 ps at outputs (ring_out_data[0] rising_edge rise);
               typical +0.78 ps; fast +0.61 ps
   r16 models: liberty_check: FAIL slow 2 over 3.0 ps or missing, such as
               ring_out_data[4] rising_edge rise: model 310.0 ps, block 315.6 ps
   driver_table_output.tcl: FAIL slow 1 over 3.0 ps or missing, such as
               ring_out_data[4] rising_edge rise: model 312.0 ps, block 315.6 ps

The block's own arrival at ``ring_out_data[4]`` at SS does not grow with
load up to about 7 fF (315.6 ps from 1.44 to 7.0 fF, 315.9 ps at 8 fF,
324.9 ps at 11.52 fF); the new table is flat there too. Its transition at
the port is 50.7 ps at 1.44 fF, where the driver's table gave 14.0 ps.

The same layout
===============

Every stage repeated r16. Synthesis, placement and the stages through
``8_spares`` wrote databases equal to r16's byte for byte. The clock-tree
stage's detailed placement mirrored 26,067 cells where r16's mirrored
26,065 (HPWL 597,379.5 against 597,378.9 um); ``9_shift_hold``'s own
placement removed the difference, and its database equals r16's byte for
byte. The global-routed database equals r16's in DEF and route guides
(written from both and compared), the router's passes give the same marker
counts, and the final DEF and the final netlist equal r16's byte for byte.

.. code-block:: text

   [flow] 1_synth done in 254 s
   [INFO RSZ-0032] Inserted 3287 hold buffers.    (9_cts, as r16)
   [INFO RSZ-0032] Inserted 252 hold buffers.     (9_shift_hold, as r16)
   [flow] 10_global_route done in 1158 s          (r16: 1163 s)
   [flow] 11_detail_route done in 2856 s          (r16: 3547 s), 0 markers
   eco: 632 nets routed again, 311 wires removed, 104 s to repair and guide, 1779 s to route
   [flow] 12_eco done in 1999 s                   (r16: 2379 s), 0 markers
   vt_eco: 8 cells to RVT for hold, 1 endpoints still below 0
   clock_sinks: u_channelizer.u_obs.boxcar_down_q\[17\]$_DFF_P_/CLK 89.1 ps on
                clknet_3_0_0_u_channelizer.mix_clk to clknet_leaf_85_u_channelizer.mix_clk
   clock_sinks: setup 12.7 ps, hold -42.6 ps
   [flow] 13_clock_sinks done in 1954 s

From an empty folder to the views took 2 h 38 min (08:46 to 11:24). The hold figure that
``13_clock_sinks`` prints is again wrong (see r16). On r16's
``13_vt_eco`` database, reconnecting the pin through OpenDB alone left the
session's timing as it was (setup +12.6 ps, hold +5.4 ps before and after),
so the stale figure comes from the route or the extraction in the same
session.

First sign-off
==============

``make signoff RECORD=1`` at 6b2925b, after the build:

.. code-block:: text

   FAIL  rebuilt      5 of 7 items passed, 0 s
         fail views/iqmc_func.sdc: differs from build/views/iqmc_func.sdc
         fail views/iqmc_shift.sdc: differs from build/views/iqmc_shift.sdc

The LEF, the pin order and the three Liberty models equalled the committed
ones. The SDC files held the same lines, with the twelve
``set_timing_derate -cell_delay`` lines of the SRAMs in another order. The
run was stopped once this check had failed, since every other check runs
again in the second sign-off.

Second sign-off
===============

``make signoff RECORD=1`` at 53db3cb in the same folder rebuilt the views
(their stage's inputs had changed) and nothing else, and exited 0:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        48 of 48 items passed, 350 s
   PASS  clocks       13 of 13 items passed, 626 s
   PASS  rtl          7 of 7 items passed, 931 s
         note: not a full proof: 610 of 16565 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 946 s
   PASS  drc          3 of 3 items passed, 1203 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqmc: 28 passed; not applicable: lock, frozen, antenna, levels,
   faults, record

The recorded figures equal r16's, so ``runs/signoff.csv`` did not change.
Setup is +12.7 ps (``u_filter.u_tree_quadrature.sum_row[0]`` to
``u_filter.quadrature_low_carry``, func, SS), hold +0.068 ps (shift, FF),
clock slew 38.5 ps at TT, IR drop 1.81% on VDD and 1.79% on VSS at
``u_cap_ref_2``, power 84.9 mW. Lock is not applicable in the clone; in the
project's own checkout ``signoff run signoff/iqmc.toml --only lock`` passes.

The own checks on the final layout, from the same ``make signoff``:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 4609 flops (6_final)
   fourstate: PASS 9376 clk_core and 834 clk_ring edges, 0 and 0 with an unknown output
   clock_tree: PASS func insertion/skew ps core 218/54, half 300/37, qtr 355/67,
               ring 110/2; shift core 211/54, half 217/37, qtr 274/67, ring 126/2
   slvt_share: PASS 11.2% SLVT of 70600 cells, limit 28%
   utilization: PASS 53.1% over the L, band 52% to 54%
   notch: PASS
   liberty_check: PASS margin 3.0 ps; slow 384 arcs, worst -0.00 ps at inputs,
                  +1.09 ps at outputs (ring_out_data[0] rising_edge rise);
                  typical +0.78 ps; fast +0.61 ps

``signoff/pending`` and ``tb/pending`` hold no row.

Worst paths
===========

From ``make worst-paths`` (setup at SS, hold at FF, one corner a session),
the same paths and slacks as r16:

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

Release run
===========

``signoff run signoff/iqmc.toml -j 8 --release --out build/signoff/release``
at 53db3cb, on the same build, after ``make signoff``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqmc: 29 passed; not applicable: lock, frozen, antenna, levels,
   faults

Bad inputs of the own checks
============================

``make check-cases`` ran on the final layout after the release run. Every
bad input failed on a finding of its own except one, and the target failed:

.. code-block:: text

   tests/cases/slvt_share/all_slvt.tcl: did not run (slvt_share: FAIL cannot
   count: ODB-0368), see build/checks/logs/slvt_share_all_slvt.log
   tests/cases/liberty_check/driver_table_output.tcl: liberty_check: FAIL slow 1
   over 3.0 ps or missing, such as ring_out_data[4] rising_edge rise: model
   312.0 ps, block 315.6 ps

The SLVT case swaps every RVT cell for its SLVT twin, and OpenDB refuses to
swap the spare cells, which are dont_touch; the case had not run since the
spare cells came in. It now leaves dont_touch cells alone. The worst-path
case wrote its report over the final layout's
(``build/iqmc/reports/worst_paths_func_SS.rpt``), since the folder that
``PATHS_RUN`` named came after the case's own on the command line; each
caller now names the folder. With both fixes, ``make check-cases`` on the
same layout gave:

.. code-block:: text

   tests/cases/slvt_share/all_slvt.tcl: slvt_share: FAIL 84.9% SLVT of 70600 cells
   (LVT 9992, RVT 648, SLVT 59960, other 0), limit 28%
   tests/cases/worst_paths/no_half_clock.tcl: worst_paths: FAIL func SS: clk_half
   is not defined; report build/checks/logs/worst_paths_cases/worst_paths_func_SS.rpt

and every one of its 17 bad inputs failed on a finding of its own (exit 0).
The two fixes are in commit 7f592cb, after the sign-off; neither touches a
stage, a view or a check's verdict on the final layout.

Results
=======

================================ =============== =============== =========
Figure                           r16             r17             Limit
================================ =============== =============== =========
Setup slack, worst               +12.7 ps        +12.7 ps        0
Hold slack, worst                +0.07 ps        +0.07 ps        0
                                 (shift)         (shift)
Clock slew at TT                 38.5 ps         38.5 ps         60
Static IR drop, VDD / VSS        1.81% / 1.79%   1.81% / 1.79%   3%
Power at TT                      84.9 mW         84.9 mW         none
Cells                            70,600          70,600          none
Liberty check, worst arc         3.58 ps         1.09 ps         3 ps
Own checks on the final layout   6 of 7 pass     7 of 7 pass     all
``make signoff`` exit            1               0               0
================================ =============== =============== =========

Not run
=======

The sign-off that passed is not one uninterrupted ``make signoff`` from an
empty folder: the build and the first sign-off ran at 6b2925b, and the
views and the second sign-off at 53db3cb in the same folder. Every layout
stage is the one built from empty, and no layout stage's input changed
between the two commits. The hold repair one corner a session (r14) and a
shift hold repair after the global route's slew repair are not in this
build, and the clock-tree stage's cause of the branch sink is not fixed.
