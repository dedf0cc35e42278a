.. ============================================================================
.. r45_empty_folder.rst    Release 2.1 built from an empty folder
.. ============================================================================

=========================================
R45 Release 2.1 built from an empty folder
=========================================

Run r43 ran the clock stage ``13_clock_eco`` in r42's build folder, and the
stages before it kept their stamps. No build from an empty folder had gone
through that stage. In this run commit 161309a was cloned into a new folder
with an empty ``build/``, and ``make signoff`` ran there at the pinned
thread counts, with CI and the second bench's runs beside it for part of
the time. The later commits, which change the second bench, its sign-off
configuration and documents but no input of any stage, were pulled into
the clone while the flow ran (to 13f96a7 before the detailed route ended).

Stages and databases
====================

The following table gives the stage times and compares each database with
r43's, byte for byte and, where the bytes differ, as DEF written from it.

=================== ========= ================================================
Stage               Time (s)  Against r43's database
=================== ========= ================================================
1_synth             250       netlist equal
2_floorplan to      19 to 292 each equal
8_spares
9_cts               1,141     equal
9_hold_fast to      45 to 62  each equal
9_shift_hold
10_global_route     1,988     bytes differ; DEF and route guides equal
11_detail_route     5,543     bytes differ; DEF equal
12_hold_fast,       89, 62    bytes differ (not written as DEF)
12_hold_slow
12_eco              3,789     bytes differ (not written as DEF)
12_reroute          78        bytes differ (not written as DEF)
13_vt_eco           133       bytes differ (not written as DEF)
13_vt_func          159       bytes differ; DEF equal
13_clock_eco        4,241     bytes differ; DEF equal; 0 router markers
6_final             173       bytes differ; DEF equal; GDS equal apart
                              from record dates
views               668       every committed view equal (see below)
=================== ========= ================================================

The global-route database differs from r43's in 832 bytes near the start of
the file, at equal size, and a third build (beside r43) gave a third
variant, 16 bytes shorter. DEF and route guides written from r43's and this
run's database are equal, byte for byte, and so is the DEF of the detailed
route. The difference lies in database content that neither DEF nor guides
carry; it was not traced further.

The clock stage made the same four threshold swaps and the same two
buffers, at the same places, as in r43. The detailed route took 5,543 s
against r42's 4,869 and the clock stage 4,241 s against r43's 3,764, with
CI and the second bench's runs beside them.

The two GDS files are the same size and differ in 1,272 bytes, in groups of
six. A probe outside the repository read both as records, leaving out the
data of the library and structure headers (their dates), and found the
12,304,932 records equal; a copy of r43's GDS with one bit flipped in the
middle made it report the record that differs.

Views
=====

``make views`` in the clone wrote ``iqmc.lef``, ``iqmc.pins``, the two
SDC files and the six Liberty models, and each equals the file committed
in ``views/`` (from r43) byte for byte.

Sign-off
========

``make signoff`` (sign-off at ``-j 8``, commit 13f96a7 in the clone) gave
SIGNOFF PASS in 2,196 s; the record check compared the 16 figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=50710 die_area_um2=55553 core_area_um2=54977 cell_area_um2=7250.1 wire_length_um=6.1366e+05 power_mw=75.672 period_ns=0.8889
   SIGNOFF PASS iqmc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone lies outside this checkout's folder, so the lock check had
nothing to compare. ``make final-checks`` and ``make worst-paths`` followed
inside ``make signoff``, which exited 0, with r43's figures:

.. code-block:: text

   clock_tree: PASS func PASS insertion/skew ps core 267/24, half 372/44, qtr 406/70, ring 268/5, ...
   slvt_share: PASS 7.9% SLVT of 53235 cells (LVT 10674, RVT 38380, SLVT 4181, other 0), limit 28%
   utilization: PASS 53.8% over the L (57744 cells 7382 um2, 18 macros 16311 um2, L core 44010 um2), ...
   clock_branches: PASS no register clock pin on any of 185 branch nets
   scan_shift_sim: PASS 16 chains, 4571 flops (6_final)
   worst_paths: PASS func FF: hold clk_core +10.2, hold clk_half +10.0, hold clk_qtr +7.3, hold clk_ring +13.4 ps
   worst_paths: PASS shift FF: hold scan_clk +6.4 ps

The four-state, notch and Liberty checks passed too.

Not run or not checked
======================

- The binary difference of the databases was not traced; the DEF written
  from each was compared at global route, detailed route, the threshold
  swaps, the clock stage and the final database only.
- The GDS was compared by record content, not by a layout comparison of
  its shapes.
