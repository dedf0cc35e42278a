.. ============================================================================
.. r18_uninterrupted_signoff.rst    One make signoff from an empty folder
.. ============================================================================

==============================================
R18 One make signoff from an empty folder
==============================================

Commit f60f78c was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff RECORD=1`` ran once, uninterrupted, at 8
threads a stage (13:43 to 17:06, 3 h 23 min). It built every stage from
synthesis to the views, ran ``signoff run signoff/iqmc.toml``, the own
checks on the final layout and the worst-path report, and exited 0.
``signoff run --release`` followed on the same build. No flow, constraint
or view file changed against r17's sign-off commit (53db3cb): the commits
between them changed two bad inputs of the own checks, the worst-path
target's report folder, and documents. This run gives the figures of the
README and of release 1.1.

The same layout
===============

The final DEF and the final netlist equal r16's byte for byte, and the
extractions of the detailed route and of the ECO equal r16's apart from
the date line. Synthesis and every stage through ``8_spares`` wrote
databases equal to r16's. The clock-tree stage again differs in its
database (HPWL after its detailed placement 597,379.2 um, against
597,378.9 um in r16 and 597,379.5 um in r17; 26,065 cells mirrored, as in
r16); ``9_shift_hold``'s database equals r16's byte for byte.

.. code-block:: text

   [flow] 1_synth done in 251 s
   [INFO RSZ-0032] Inserted 3287 hold buffers.    (9_cts)
   [INFO RSZ-0032] Inserted 252 hold buffers.     (9_shift_hold)
   [flow] 10_global_route done in 1039 s
   [flow] 11_detail_route done in 3178 s, 0 markers
   eco: 632 nets routed again, 311 wires removed, 115 s to repair and guide, 1934 s to route
   [flow] 12_eco done in 2184 s, 0 markers
   vt_eco: 8 cells to RVT for hold, 1 endpoints still below 0
   clock_sinks: setup 12.7 ps, hold -42.6 ps
   [flow] 13_clock_sinks done in 2048 s
   [flow] 6_final done in 116 s

From an empty folder to the views took 2 h 46 min; stage times differ from
r17's by up to 12% (other runs shared the machine), the results do not.

Sign-off
========

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        48 of 48 items passed, 336 s
   PASS  clocks       13 of 13 items passed, 679 s
   PASS  rtl          7 of 7 items passed, 965 s
         note: not a full proof: 610 of 16565 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 1342 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqmc: 28 passed; not applicable: lock, frozen, antenna, levels,
   faults, record

The views built from empty equal the committed ones (``rebuilt``), and the
recorded figures equal r17's, so ``runs/signoff.csv`` did not change. The
RTL check passed with 610 of 16,565 compare points on random cycles, as in
r16 and r17. Lock is not applicable
in the clone; in the project's own checkout ``signoff run
signoff/iqmc.toml --only lock`` passes.

The own checks on the final layout, from the same ``make signoff``:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 4609 flops (6_final)
   fourstate: PASS 9376 clk_core and 834 clk_ring edges, 0 and 0 with an unknown output
   clock_tree: PASS func insertion/skew ps core 218/54, half 300/37, qtr 355/67,
               ring 110/2; shift core 211/54, half 217/37, qtr 274/67, ring 126/2
   slvt_share: PASS 11.2% SLVT of 70600 cells (LVT 9992, RVT 52733, SLVT 7875), limit 28%
   utilization: PASS 53.1% over the L, band 52% to 54%
   notch: PASS
   liberty_check: PASS margin 3.0 ps; slow 384 arcs, worst -0.00 ps at inputs,
                  +1.09 ps at outputs (ring_out_data[0] rising_edge rise);
                  typical +0.78 ps; fast +0.61 ps

``signoff/pending`` and ``tb/pending`` hold no row.

Worst paths
===========

From ``make worst-paths`` in the same run, the paths and slacks of r17:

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
at f60f78c, on the same build, after ``make signoff``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqmc: 29 passed; not applicable: lock, frozen, antenna, levels,
   faults

Findings while the run went
===========================

Probes on r17's databases (the same layout), each in a session of its own
with one mode's constraints:

- The threshold ECO (``13_vt_eco``) was meant to take every shift-mode
  endpoint below 2 ps at FF, but it gave ``find_timing_paths`` its limit
  through ``sta::time_ui_sta``, in seconds, where that command takes the
  session's unit (ps). A limit of 2e-12 ps took up only the endpoints below
  0: 8 of them, while 16 endpoints lay below 2 ps after the stage, among
  them ``u_capture.write_addr[3]`` at +0.07 ps, the worst hold slack at
  sign-off. In the same session 14 endpoints lay below a limit of 2 and
  none below 2e-12. After the route, shift mode has 53 endpoints below 5 ps
  and 133 below 10 ps at FF; func has none below 5 ps.
- The synthesis stamp hashes the ORFS command line, which names files by
  absolute path, so a checkout in another folder reruns synthesis and every
  stage after it on the same sources. Two clones at different depths wrote
  different ``1_synth.hash`` files.
- ``13_clock_sinks`` prints hold -42.6 ps after its route. A new session on
  its saved database that extracts the parasitics itself reads setup
  +111.1 ps and hold -32.7 ps before it reads its own SPEF back for both
  corners, and +12.7 ps and +5.7 ps after, which are sign-off's figures.
  The stage reads its SPEF back the same way after extracting, so the
  figure it prints still comes from the route in the same session; the
  cause was not found.

Fixes for the first two were tried in r19, outside the main line, and
made again on the main line for r20; they change a layout stage and are not
in this build.

Results
=======

================================ =============== =============== =========
Figure                           r17             r18             Limit
================================ =============== =============== =========
Setup slack, worst               +12.7 ps        +12.7 ps        0
Hold slack, worst                +0.07 ps        +0.07 ps        0
                                 (shift)         (shift)
Clock slew at TT                 38.5 ps         38.5 ps         60
Static IR drop, VDD / VSS        1.81% / 1.79%   1.81% / 1.79%   3%
Power at TT                      84.9 mW         84.9 mW         none
Cells                            70,600          70,600          none
Liberty check, worst arc         1.09 ps         1.09 ps         3 ps
Own checks on the final layout   7 of 7 pass     7 of 7 pass     all
``make signoff`` exit            0 (second run)  0 (one run)     0
================================ =============== =============== =========
