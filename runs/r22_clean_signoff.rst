.. ============================================================================
.. r22_clean_signoff.rst    Release 1.2 from one make signoff in an empty folder
.. ============================================================================

=====================================================
R22 Release 1.2 from one make signoff, empty folder
=====================================================

Commit 71333e4 was cloned into a new folder with no ``build/``, and ``make
signoff RECORD=1 THREADS=12`` ran once, uninterrupted, from 06:30 to 10:11
(13,263 s, 3 h 41 min). It built every stage from synthesis to the views,
ran ``signoff run signoff/iqmc.toml --record``, the own checks on the final
layout (``make final-checks``) and the worst-path report, and exited 0.
``signoff run signoff/iqmc.toml --release`` followed on the same build, with
its own output folder. Beside its detailed routes, nothing ran on the
machine but two one-thread dumps of the global-routed databases (about a
minute each, at the start of the first detailed route) and file checksums. The flow is that of r20 (record ``runs/r20_release_build.rst``): the
commits from 2dd0fbd to 71333e4 change only documents. This run gives the
figures of the README and of release 1.2, and renews ``runs/signoff.csv``.

The stages pin their own thread counts (8, and one for the clock-tree
stage); ``THREADS`` sets the jobs of the sign-off runs.

The same layout as r20
======================

The final DEF equals the DEF of r20's first build byte for byte, and so does
every database from synthesis to ``9_shift_hold`` and from
``11_detail_route`` to ``6_final``. ``10_global_route.odb`` differs in its
bytes only: every instance, master, location, orientation, net connection
and route guide is the same (a dump of each, compared line for line), and
the stage's log is the same line for line. The views equal the committed
ones (sign-off's ``rebuilt`` check, 10 of 10), so ``views/`` is unchanged.
The layout picture differs from r20's only in the commit it names.

.. code-block:: text

   [flow] 1_synth done in 356 s         [flow] 9_cts done in 296 s
   [flow] 5_global_place done in 335 s  [flow] 10_global_route done in 1875 s
   [flow] 11_detail_route done in 4007 s
   [flow] 12_eco done in 2567 s         [flow] 6_final done in 144 s

   cts: u_correlator.read_carrier\[1\]$_SDFF_PP0_/CLK from the branch clknet_4_4__leaf_clk_qtr_tree_regs
        to the leaf clknet_leaf_134_clk_qtr_tree_regs
   10_global_route  [INFO RSZ-0032] Inserted 1063 hold buffers.
   11_detail_route  drc_markers 0
   12_eco           eco: 308 nets routed again, 9 wires removed, 103 s to repair and guide, 2303 s to route
   12_reroute       reroute: the ECO left 0 markers
   13_vt_eco        vt_eco: 38 endpoints below 6.0 ps, 38 cells to RVT for hold, 0 endpoints still below 6.0 ps
   13_vt_func       vt_eco: 0 endpoints below 6.0 ps, 0 cells to RVT for hold, 0 endpoints still below 6.0 ps

From an empty folder to the last view took 3 h 5 min (06:30:28 to 09:35:09).

Sign-off
========

``make signoff RECORD=1`` (``signoff run signoff/iqmc.toml -j 12 --record``):

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  rtl          6 of 6 items passed, 556 s
   PASS  ir           2 of 2 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1140 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqmc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The release run on the same build, which compares the figures just written:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  slack        48 of 48 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 414 s
   PASS  rtl          6 of 6 items passed, 422 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqmc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

It took 1,132 s (10:11 to 10:30). Its report marks the run as a release
run, with no check left out. The RTL check proved every compare point in
both runs:

.. code-block:: text

   rtl  registers pass 4655 of 4655 registers' next states proved equal to the RTL
   rtl  macros pass 2582 of 2582 macro inputs proved equal to the RTL

Own checks on the final layout (``make final-checks``, in ``make signoff``):

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 4604 flops (6_final)
   fourstate: PASS 9376 clk_core and 834 clk_ring edges, 0 and 0 with an unknown output, 0 ring errors (rtl)
   clock_tree: PASS func PASS insertion/skew ps core 218/32, half 302/29, qtr 338/50, ring 80/0 ...;
               shift PASS insertion/skew ps core 211/32, half 219/29, qtr 257/50, ring 95/0 ...
   slvt_share: PASS 12.4% SLVT of 71324 cells (LVT 10155, RVT 52359, SLVT 8810, other 0), limit 28%
   utilization: PASS 53.2% over the L (76159 cells 9247 um2, 18 macros 16311 um2, L core 48017 um2), band 52% to 54%
   notch: PASS 684743 instances, 72728 routed nets, 94873 supply shapes, notch (124.8 145.6) to (208.0 291.2) um
   clock_branches: PASS no register clock pin on any of 159 branch nets
   liberty_check: PASS margin 3.0 ps; slow 768 arcs, ... +1.77 ps at latest outputs (max model,
                  ring_out_valid rising_edge rise), +1.77 ps at earliest outputs (min model, ...)

``make check-cases`` ran on the same build after the release run. It failed
on one bad input, as in r20: ``driver_table_output`` takes 3.6 ps off the
tables of ``ring_out_data[4]``, whose max-model arc stands 1.4 ps after the
block's at SS, so the case leaves it 2.2 ps early, inside the 3 ps margin,
and the check passes:

.. code-block:: text

   tests/cases/liberty_check/driver_table_output.tcl: passed, but must fail
   liberty_check: PASS margin 3.0 ps; slow 768 arcs, ... -2.22 ps at latest outputs (max model,
                  ring_out_data[4] rising_edge rise), ...

The case stays in and is listed. The other 19 bad inputs failed on their
own findings.

``signoff/pending`` holds no row.

Hold at sign-off
================

Sign-off's per-endpoint hold slacks (``timing/<mode>/<corner>/sta.tsv`` of
the ``make signoff`` run):

========== ======== ============ ============ ====================== =========
Mode       Corner   Worst, r18   Worst, r22   Endpoints under 6 ps   Endpoints
                                              (r18, r22)             timed
========== ======== ============ ============ ====================== =========
func       SS       +23.4 ps     +29.8 ps     0, 0                   11,828
func       TT       +11.4 ps     +17.1 ps     0, 0                   11,828
func       FF       +5.7 ps      +9.4 ps      1, 0                   11,828
shift      SS       +20.2 ps     +29.2 ps     0, 0                   11,752
shift      TT       +7.2 ps      +16.7 ps     0, 0                   11,752
shift      FF       +0.07 ps     +6.2 ps      59, 0                  11,752
========== ======== ============ ============ ====================== =========

No endpoint stays under 6 ps in either mode at any corner.

Results against release 1.1
===========================

Release 1.1 is r18, one ``make signoff`` from an empty folder at f60f78c
(record ``runs/r18_uninterrupted_signoff.rst``). Hold buffers are those that
``repair_timing -hold`` reported inserting in each stage's log.

================================ ======================= =======================
Figure                           Release 1.1 (r18)       Release 1.2 (r22)
================================ ======================= =======================
Setup slack, worst               +12.7 ps (func, SS)     +24.4 ps (func, SS)
Hold slack, worst                +0.07 ps (shift, FF)    +6.2 ps (shift, FF)
Hold slack, func at FF           +5.7 ps                 +9.4 ps
Hold endpoints under 6 ps        60                      0
Hold buffers, after the tree     3,287 (both corners)    2,325 (func, FF alone)
Hold buffers, shift              252                     470 (shift, FF alone)
Hold buffers, global route       123                     1,063 (both corners)
Hold buffers, ECO                309 (both corners)      146 (FF alone)
Hold buffers, total              3,971                   4,004
Threshold swaps for hold         8 (shift, below 0 ps)   38 (shift), 0 (func)
Cells after synthesis            64,722                  65,528
Cells placed                     70,600                  71,324
Cell area (flow's count)         9,174 um^2              9,247 um^2
Cell area (sign-off)             9,033 um^2              9,106 um^2
SLVT share                       11.2%                   12.4%
Power at TT                      84.9 mW                 84.8 mW
Clock slew at TT                 38.5 ps                 41.0 ps
Static IR drop                   1.81% VDD, 1.79% VSS    1.81% VDD, 1.79% VSS
Wire length (sign-off)           715,180 um              718,031 um
Build to the views               2 h 46 min              3 h 5 min
make signoff, whole              3 h 23 min              3 h 41 min
================================ ======================= =======================

The run took 19 minutes longer to the views than r18. The global route
(1,875 s against 1,039 s), whose hold repair now comes last and put in 1,063
buffers, the detailed route (4,007 s against 3,178 s) and the ECO (2,567 s
against 2,184 s) took 35 minutes more, and the four hold stages after the
tree 261 s; the post-route stage ``13_clock_sinks`` (2,048 s in r18) is
gone.

Worst paths
===========

From ``make worst-paths`` in the same run:

.. code-block:: text

   worst_paths: PASS func SS: setup clk_core +24.4, setup clk_half +235.0, setup clk_qtr +320.6, setup clk_ring +5047.0 ps
   worst_paths: PASS shift SS: setup scan_clk +5242.1 ps
   worst_paths: PASS func FF: hold clk_core +10.3, hold clk_half +9.4, hold clk_qtr +10.2, hold clk_ring +10.1 ps
   worst_paths: PASS shift FF: hold scan_clk +6.2 ps

The worst setup path is ``u_filter.u_tree_inphase.carry_row[0]`` to
``u_filter.inphase_low_carry``, the filter's tap sum, as in r20. Full paths
are in ``build/iqmc/reports/worst_paths_*.rpt`` of the build.

Not run or failed
=================

- The global route still repairs hold with both corners loaded (r20
  record): 1,063 of the 4,004 hold buffers.
- ``9_cts`` and ``12_hold_fast`` still print figures that a new session on
  their databases does not reproduce (r20 record); their databases here are
  r20's.
- The figures that every stage prints were not compared with a new session
  in this run, nor was the ECO's DRT-1231 restart exercised (no
  DRT-1231 arose).
- CI is not part of this run; it runs in a fresh clone of the commit that
  adds this record.
- Run r21, a clone at 2dd0fbd that started the same ``make signoff`` from an
  empty folder, matched r20's first build byte for byte through
  ``12_hold_slow`` and stopped in its ECO when the session that ran it
  ended. It has no record of its own.
