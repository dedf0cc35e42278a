.. ============================================================================
.. r42_release_run.rst    Release build and sign-off of release 2.1
.. ============================================================================

==============================================
R42 Release build and sign-off of release 2.1
==============================================

Release 2.1 carries the store record of r41 in the RTL, so the layout was
built again from synthesis. Commit f912642 was cloned into a new folder with
an empty ``build/``, and ``make route views`` ran there in 3 h 28 min with
every stage at its pinned thread count. CI ran beside it for 28 minutes. The
later commits, which change documents, the second bench and the sign-off
configuration, were then merged into that clone. No stage's input changed, so
no stage ran again. The views were committed at e8faac4, and ``make signoff
RECORD=1 THREADS=12`` followed at that commit.

Build
=====

The following table gives the stage times and the flow's own figures.

=================== ========= ==============================================
Stage               Time (s)  Figures
=================== ========= ==============================================
1_synth             217       cell area 22,318 um2 with macros
5_global_place      267
7_repair            80        setup +124.5 ps at SS, placement estimate
9_cts               978       clk_qtr 341 to 392 ps in func (own check,
                              tree estimate; r36 had 342 to 393 ps)
10_global_route     1,623     setup +47.8 ps; 660 + 58 slew buffers, 413
                              hold buffers; no overflow
11_detail_route     4,869     setup +51.9 ps; 0 markers
12_eco              about     192 cells, 369 nets routed again in 2,833 s
                    2,900
=================== ========= ==============================================

The detailed route took 81 minutes against r39's 58, with CI beside it.

First sign-off: clock slew
==========================

``make signoff RECORD=1`` on that build failed one check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 787 s
         fail slew/func/TT: 67.248 ps (at most 60), u_capture.write_data[60]$_DFF_P_/CLK; 5 of 4602 pins over
   SIGNOFF FAIL iqmc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, with setup +49.4 ps and hold +6.3 ps. The five
pins are capture registers ``write_data[56]`` and ``[60]`` to ``[63]`` at
about (188, 92) um. The tree put them on one leaf net with three registers
and a balancing load beside its BUFx12 at (140, 116) um. The driver's own
slew is 16 ps at TT, and the far pins read 67 ps, so the wire alone takes
them over. At SS the same pins read 70.3 to 70.7 ps, and no other register
clock pin exceeds 60 ps.

Clock check: clk_qtr skew
=========================

A first trial of the fix below was joined to the flow in the clone while
sign-off ran, and it stopped ``make final-checks`` inside ``make signoff``.
After the trial's files were taken out again, ``make final-checks`` rebuilt
``6_final`` from the unchanged ``13_vt_func`` (the database equals the one
sign-off read, byte for byte) and ran every own check:

.. code-block:: text

   clock_tree: FAIL func FAIL insertion/skew ps core 267/24, half 358/31, qtr 406/83, ring 268/5, ...
   FAIL func: qtr skew 83.3 ps (u_resp_table.u_macro/clk to u_correlator.finish_step[0]$_SDFFE_PP0P_/CLK) exceeds 80 ps
   slvt_share: PASS 7.9% SLVT of 53233 cells (LVT 10670, RVT 38380, SLVT 4183, other 0), limit 28%
   utilization: PASS 53.8% over the L (57742 cells 7381 um2, 18 macros 16311 um2, L core 44010 um2), band 52% to 54%
   scan_shift_sim: PASS 16 chains, 4571 flops (6_final)
   clock_branches: PASS no register clock pin on any of 184 branch nets
   liberty_check: PASS margin 3.0 ps; slow 768 arcs, worst -0.00 ps at inputs ..., +1.97 ps at latest outputs (max model, tx_out_data[28] rising_edge rise), ...

The tree stage's estimate of clk_qtr was 340.8 to 392.3 ps in func (r36:
342.0 to 393.3 ps). Routed, the response-table SRAM came 18.5 ps earlier
and the latest register 13 ps later, so the skew grew from 51.5 to 83.3 ps.
The SRAM-branch estimate has missed by 16.6 to 20.2 ps since release 2.0
(r36), where the skew still met its limit at 60 ps.

Fix for the clock slew, trial
=============================

``flow/clock_slew.tcl`` is written as a stage between the threshold swaps
and the fill. It times the routed database on the reroute's extraction and
takes every register clock pin over 60 ps at SS. For each net it places one
BUFx12 halfway between the driver and the centre of those pins, hands them
to it, legalizes it with every other cell locked, removes both nets' wires
and routes them again. On r42's database it took the five pins:

.. code-block:: text

   clock_slew: u_capture.write_data[56]$_DFF_P_/CLK 70.3 ps on clknet_4_13_0_u_capture.u_gate_write.gated_clk
   clock_slew: u_capture.write_data[60]$_DFF_P_/CLK 70.7 ps on clknet_4_13_0_u_capture.u_gate_write.gated_clk
   clock_slew: hold at the 5 pins' registers 13.1 ps before
   clock_slew: buffer 0 at (164.65, 104.17) um for 5 pins of clknet_4_13_0_u_capture.u_gate_write.gated_clk

Two earlier starts stopped on the script's own faults: the SRAMs' clock
pins were taken as registers, and the resizer numbers the buffer and net
names that it is given. The third start legalized the buffer and
routed both nets again in 53 minutes, since its detailed route reworks the
whole die incrementally (105 markers after the first pass, 16 after the
third, then none):

.. code-block:: text

   clock_slew: u_capture.write_data[60]$_DFF_P_/CLK now 19.3 ps
   clock_slew: hold at their registers 15.0 ps after
   drc_markers                     0
   clk_core        51.9          0.0        0        5.6        0

The fill stage was then run on it in the same clone, with the stage joined
there by hand. On that database the project's clock check read clk_half
328 to 376 ps with 47.5 ps of skew (31 ps before), since the five registers
are now its latest sinks, and clk_qtr's 83.2 ps was unchanged.
``signoff run signoff/iqmc.toml --only clocks`` on that final database
passed every clock item, slew at TT included, and failed only because
``signoff/pending`` still lists the slew row:

.. code-block:: text

   FAIL  clocks       13 of 14 items passed, 606 s
         fail pending/slew/*: nothing fails under the pending row iqmc:clocks:slew/*: remove the row

The stage is not joined to the flow, so ``make`` still builds r42's layout.

Not run or not checked
======================

- ``signoff run --release`` and ``make check-cases`` were not run on this
  layout.
- Both misses stand in ``signoff/pending``.
- Only the clocks check ran on the trial's final database. Its timing,
  views and other checks were not run, and nothing of it was committed.
- The flow's final report read clk_qtr hold +4.2 ps at FF with both corners
  loaded, where sign-off gave +7.3 ps in func; the difference was not
  traced.
