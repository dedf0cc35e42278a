.. ============================================================================
.. r43_clock_eco.rst    The clock stage on the routed database, release 2.1
.. ============================================================================

=========================================================
R43 The clock stage on the routed database, release 2.1
=========================================================

r42's layout of release 2.1 missed two clock targets: sign-off's clock slew
at five capture registers (67.2 ps against 60 ps at TT) and the own check's
clk_qtr skew (83.3 ps against 80 ps). This run joins a stage to the flow
that mends both on the routed database, ``13_clock_eco``
(``flow/clock_eco.tcl``), between the threshold swaps and the final
database, and signs the result off.

Both builds below ran in r42's build folder, into whose clone the new
commits were merged. Each stage's stamp is a hash of its inputs' content, so
``make signoff RECORD=1`` ran ``13_clock_eco`` and the stages after it, and
no earlier stage ran again. Every stage runs at its pinned thread count.

Cause of the skew miss
======================

On r42's final database, at SS with the constraints' derates (the own check
measures without them, 5% less), the clk_qtr sinks read:

.. code-block:: text

   early 338.5 u_resp_table.u_macro/clk        fakeram7_256x32
   early 347.7 u_corr_frozen_3.u_macro/clk     fakeram7_64x256
   early 348.5 u_corr_frozen_0.u_macro/clk     fakeram7_64x256
   early 371.8 u_merge.shadow_taps[79]         first register
   late  400.3 u_merge.read_select[1]
   late  417.6 u_correlator.last_operand       leaf clkbuf_leaf_70_clk_qtr_tree_regs
   late  425.9 u_correlator.finish_step[0]

The registers span 54 ps. The three SRAMs ahead of them are the miss: the
tree stage delays each SRAM tree to 35 ps before its domain's mean register
arrival on estimated wires, and routed they came earlier. The response
table's branch (sram_qtr_delay_17, its clock gate, two wire buffers and
sram_clkbuf_17) is private to that SRAM, and its hold at the SRAM's inputs
was 17.2 ps at FF, with 2,854 ps of setup on the paths from it.

The stage
=========

``flow/clock_eco.tcl`` times the routed database on the reroute's
extraction with both corners loaded.

- SRAMs: an SRAM more than 76 ps (derated; 72.4 ps without derate) ahead of
  its domain's latest register has the cells of its own branch taken from
  SLVT to LVT, nearest its pin first, then to RVT. A twin of another
  threshold has the same outline and pins, so no wire changes. A swap that
  would leave less than 10 ps of hold at the SRAM's inputs is taken back.
- Slew: a register clock pin over 60 ps at SS gets a BUFx12 halfway between
  its leaf driver and the pins' centre. The registers left on that leaf get
  a BUFx12 of their own at their centre, so that no register hangs on a net
  that feeds a clock buffer. New cells are legalized with every other cell
  locked, their nets lose their wires, and the router runs again.

First build (commit 0e68265)
============================

The first version had no buffer for the registers left on a split leaf. On
r42's database it swapped four cells and placed one buffer:

.. code-block:: text

   clock_eco: u_corr_frozen_0.u_macro 77.4 ps ahead of the latest clk_qtr register, hold at its inputs 68.3 ps, ...
   clock_eco:   sram_clkbuf_9 to BUFx8_ASAP7_75t_L: 68.5 ps ahead, hold 64.5 ps
   clock_eco: u_corr_frozen_3.u_macro 78.2 ps ahead of the latest clk_qtr register, hold at its inputs 27.8 ps, ...
   clock_eco:   sram_clkbuf_12 to BUFx8_ASAP7_75t_L: 69.2 ps ahead, hold 24.1 ps
   clock_eco: u_resp_table.u_macro 87.5 ps ahead of the latest clk_qtr register, hold at its inputs 17.3 ps, ...
   clock_eco:   sram_clkbuf_17 to BUFx8_ASAP7_75t_L: 78.5 ps ahead, hold 13.5 ps
   clock_eco:   wire10356 to BUFx12f_ASAP7_75t_L: 73.2 ps ahead, hold 11.7 ps
   clock_eco: 4 threshold swaps on SRAM branches
   clock_eco: buffer 0 at (164.65, 104.17) um for 5 pins of clknet_4_13_0_u_capture.u_gate_write.gated_clk

The stage took 4,299 s, most of it in the detailed route, which reworks the
whole die incrementally (105 markers after the first pass, 16 after the
fourth, none after the sixth), with an empty-folder build and CI beside it.
The five pins read 19.0 to 19.3 ps at SS afterwards.

``make signoff RECORD=1`` gave SIGNOFF PASS (29 checks passed; frozen,
antenna, levels, faults and record not applicable), with clock slew 32.4 ps
at TT (``u_capture.replay_obs[15]``), setup +49.5 ps and hold +6.4 ps. The
own checks then failed one:

.. code-block:: text

   clock_tree: PASS func PASS insertion/skew ps core 267/24, half 376/47, qtr 406/70, ring 268/5, ...
   clock_branches: FAIL 3 register clock pins on a branch net, of 185 branch nets

The three capture registers left on the split leaf shared its net with the
new buffer. Commit b89c36c gives them the second buffer and makes the stage
run the tree's branch search after its buffers and stop on any register it
finds. ``make check-cases`` ran on this first build's final database (see
below).

Second build (commit b89c36c)
=============================

With the second buffer the stage made the same four swaps and the same
slew buffer, and gave the three registers left on the leaf a BUFx12 at
(140.26, 104.45) um. It took 3,764 s, with CI and ``make check-cases``
beside it for the first 35 and 55 minutes, and the router ended with no
marker after six passes:

.. code-block:: text

   clock_eco: buffer 0 at (164.65, 104.17) um for 5 pins of clknet_4_13_0_u_capture.u_gate_write.gated_clk
   clock_eco: hold at the 3 registers left on the leaf 44.3 ps before
   clock_eco: buffer 0 near at (140.26, 104.45) um for the 3 registers left on clknet_4_13_0_u_capture.u_gate_write.gated_clk
   clock_eco: u_capture.write_data[60]$_DFF_P_/CLK now 19.0 ps
   clock_eco: hold at their registers 15.2 ps after
   clock_eco: u_capture.write_data[31]$_DFF_P_/CLK, left on the leaf, now 17.7 ps
   clock_eco: hold at the registers left on the leaf 30.3 ps after
   clock_eco: after u_resp_table.u_macro, clk_qtr 73.1 ps ahead of its latest register, hold 11.6 ps

``make signoff RECORD=1`` gave SIGNOFF PASS, and every own check passed:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 572 s
   SIGNOFF PASS iqmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock_tree: PASS func PASS insertion/skew ps core 267/24, half 372/44, qtr 406/70, ring 268/5, ...; shift PASS ... core 268/24, half 295/44, qtr 331/70, ring 296/5, ...
   slvt_share: PASS 7.9% SLVT of 53235 cells (LVT 10674, RVT 38380, SLVT 4181, other 0), limit 28%
   utilization: PASS 53.8% over the L (57744 cells 7382 um2, 18 macros 16311 um2, L core 44010 um2), band 52% to 54%
   clock_branches: PASS no register clock pin on any of 185 branch nets
   liberty_check: PASS margin 3.0 ps; slow 768 arcs, worst +0.00 ps at inputs (...), +1.97 ps at latest outputs (max model, tx_out_data[28] rising_edge rise), +1.97 ps at earliest outputs (min model, tx_out_data[28] rising_edge rise); ...

Against r42, setup went from +49.4 to +49.5 ps and hold from +6.3 to
+6.4 ps (shift, FF). The worst func hold stays
+7.3 ps at FF, at an input of ``u_corr_live_2``, whose branch the stage did
not touch. The worst register clock slew at TT is 32.4 ps
(``u_capture.replay_obs[15]``), against 67.2 ps. clk_qtr's skew fell from
83.3 to 70 ps, with its earliest sink at about 336 ps. clk_half's rose from 31 to 44 ps,
since the eight registers of the split leaf are one buffer deeper. The
recorded figures moved by less than 0.2% (cell area 7,249.7 to 7,250.1
um2, wire 613,643 to 613,664 um).

The views were written again from this layout. Against r42's the Liberty
models change in their timing values (for example clk_core's clock tree
path at SS by 0.05 ps rising and 0.07 ps falling, and the cell area by 0.5
um2), and LEF, pin order and SDC are unchanged. ``signoff run signoff/iqmc.toml --release`` on the same build,
with those views and the new ``runs/signoff.csv`` in the checkout, gave:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqmc: 30 passed; not applicable: frozen, antenna, levels, faults

The clock-branch check's bad input ran again on this final database and
failed alone:

.. code-block:: text

   clock_branches: FAIL 1 register clock pins on a branch net, of 185 branch nets

Build from an empty folder
==========================

A clone of 0e68265 in a new folder with an empty ``build/`` ran ``make
signoff RECORD=1`` beside the first build. Its ``1_synth.v`` and its
databases of ``5_global_place``, ``9_cts`` and ``9_shift_hold`` equalled
r42's byte for byte (the others were not compared). The ``10_global_route`` database was
16 bytes shorter than r42's and differed in its binary content, while its
log (times aside) and its report equalled r42's. The build was stopped in
the detailed route, since it could not have reached sign-off in the time
left, so no empty-folder build has run through the clock stage.

Not run or not checked
======================

- No build from an empty folder has run through ``13_clock_eco``. Where the
  global-route databases differ was not traced.
- ``make check-cases`` ran on the first build's final database, not on the
  second's, which adds one buffer.
- The stage judges hold at the SRAMs' inputs in a session with both corners
  loaded, where a divided clock's latency mixes the corners; sign-off's
  figures below are the ones that count.
- ``flow/clock_eco.tcl`` repeats the lock, legalize and unlock loop of
  ``flow/eco.tcl`` and ``flow/spares.tcl`` (found by the duplicates search),
  and was not changed, since a change to it runs the stage again.
