.. ============================================================================
.. r30_first_route.rst    Release 2.0 routed: clock trees, routes and ECO
.. ============================================================================

==============================
R30 First route of release 2.0
==============================

The r27 placement (freeze efbfb12, floorplan 73f30cf, the netlist that r28
showed to repeat) went on through the project's route stages: clock trees
and hold repair as in r27, then the global route with its repair, the
detailed route, the hold sessions, the ECO, the threshold swaps and the
final stage, at 8 threads (``make route``, then ``make signoff``). Nothing
in the flow changed for the run. The stages took 2 h 55 min from the
global route to the GDS.

Global and detailed route
=========================

The global route converged with no overflow after 16 extra iterations
(744,254 um), as in r27. Its repair at SS on the routed guides found 648 slew
and 2 capacitance misses and inserted 1,222 buffers, then 135 more, and 829
hold buffers at FF. The detailed route took 46 min and ended clean. The
following table gives the stage reports (the flow's timing, worst setup at SS
and hold at FF, sinks' arrival at SS with derates).

=========================== ==================== ==================== ====================
Figure                      10_global_route      11_detail_route      12_hold_slow
=========================== ==================== ==================== ====================
Setup, clk_core/half/qtr    +78.9 / +94.6 /      +78.6 / +154.2 /     +78.6 / +154.2 /
                            +204.6 ps            +222.5 ps            +271.4 ps
Hold at FF (at SS for the   +10.1 ps             -6.1 ps (35 ends)    +30.2 ps (SS)
last)
clk_qtr register sinks      479 to 513 ps        436 to 489 ps        436 to 489 ps
Cells, of them buffers      56,885, 10,820       56,885, 10,820       57,148, 11,083
Utilization over the L      54.4%                54.4%                54.5%
DRC markers, antennas       n/a                  0, 0                 n/a
=========================== ==================== ==================== ====================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [flow] 11_detail_route done in 2755 s

Clock insertion and skew
========================

The project's clock check (``scripts/clock_tree.tcl``), run on the detailed
route with its extraction, reads clk_qtr over the specification's limits of
420 ps insertion and 80 ps skew at SS, in func mode. The clk_qtr SRAMs are the
earliest sinks and the correlator's and sequencer's registers the latest.

.. code-block:: text

   domain func  qtr    1739 sinks  insertion  378.0 to  465.4 ps  skew  87.4 ps  latest u_sequencer.estimate_freq[61]$_SDFFE_PP0P_/CLK
   FAIL func: qtr insertion 465.4 ps at u_sequencer.estimate_freq[61]$_SDFFE_PP0P_/CLK exceeds 420 ps
   FAIL func: qtr skew 87.4 ps (u_resp_table.u_macro/clk to u_sequencer.estimate_freq[61]$_SDFFE_PP0P_/CLK) exceeds 80 ps

The other domains pass (core 263/21, half 360/32, ring 157/17 ps in func).
Release 1.2's final layout reads 407 ps for clk_qtr with the corrected check (below).

The clock-tree stage hangs each clk_qtr SRAM on its own gate, and the gates
stand in a row beside the root at the south edge (``flow/global_place.tcl``).
Each gate then drives 230 to 340 um of net to its macro's pin buffer, which
the tree builder leaves without a tree (one sink) and repairs with two or three
buffers afterwards. At the clock-tree stage the estimate put these branches
at 474 to 492 ps, level with the registers (480 ps), and the builder delayed
the gated register trees to meet them (the correlator's product registers
sit behind six of its delay buffers). On the routed layout the SRAM branches
come 64 to 87 ps before the latest registers. A trial that moved each gate
beside its macro made the estimate worse (clk_qtr sinks 549 to 585 ps at the
clock-tree stage, against 469 to 500) and was stopped there.

Check without a SPEF
====================

The clock check read the routed database's extraction straight into timing,
which leaves the wires without load, and read clk_qtr at 277 to 380 ps
(skew 103 ps). Read through the stage's SPEF it gave the figures above. The
check and the mode views (``flow/views_mode.tcl``) now write the extraction to
a SPEF and read it back; the check then gives 465.4 and 87.4 ps without a
SPEF, the same as with the stage's. Sign-off's own runs and the release 1.2
figures came through a SPEF and are not affected.

ECO
===

The hold sessions added 263 buffers at FF. The ECO then had 285 cells new,
resized or moved and 564 nets to route. Its route stopped twice on DRT-1231,
each time on a scan pin that the ECO had not touched
(``u_capture.write_data[39]`` SI, then ``u_merge.g_q[1][13]`` SE), whose nets
lost their wires for the next attempt. The third attempt ran its 8 passes
and left 430 markers, which ``12_reroute`` cleared in a session of its own
(1,422 s), as the stage is written to do. The ECO took 69 min. The threshold
swaps changed 56 cells. The final stage's report reads as follows.

.. code-block:: text

   setup at slow, hold at fast
   clock       setup_ps       tns_ps  failing    hold_ps  failing
   clk_core        79.3          0.0        0        6.0        0
   clk_half       152.7          0.0        0        5.1        0
   clk_qtr        220.7          0.0        0        2.8        0
   clk_ring      5146.0          0.0        0       10.0        0

   cells                       57170
   buffers                     11105
   cell_area_um2                7663
   utilization_pct              54.5

The picture ``runs/r30_final.png`` shows the final layout by unit.

Sign-off
========

``make signoff`` on the final layout (views, ``signoff run``, the own checks
and the worst paths) ended as follows.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 226 s
           fail slew/func/SS: 196 pins over; worst u_merge.u_product.g_level[2].g_column[25].g_full[1].u_full.u_cell/B 2.208 ns (at most 0.32), ...
   PASS  slack        48 of 48 items passed, 226 s
   PASS  power        5 of 5 items passed, 460 s
   PASS  drc          3 of 3 items passed, 977 s
   FAIL  record       11 of 18 items passed, 0 s
   figures: ... cell_area_um2=7531.1 wire_length_um=6.3165e+05 power_mw=75.812 period_ns=0.8889 setup_slack_ns=0.079255 hold_slack_ns=0.004636 ...
   SIGNOFF FAIL iqmc (not signed off): 26 passed; failed: electrical, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults
   clock_tree: FAIL func FAIL insertion/skew ps core 263/21, half 360/32, qtr 466/88, ring 157/17, ...
   utilization: FAIL 54.5% over the L (61679 cells 7663 um2, 18 macros 16311 um2, L core 44010 um2), band 52% to 54%

Every other check passed: timing at every corner and mode (setup +79.3 ps,
hold +4.6 ps), equivalence, gate-level simulation, crossings, LVS, DRC, IR
drop, routing, clocks, the second bench's monitors under coverage and
mutants, and the own scan, four-state, notch, clock-branch and Liberty checks.
The workload draws 75.8 mW at TT against release 1.2's 84.8 mW (estimate:
the SRAMs' power is what their Liberty and the specification's 2.5 mW per
macro give). ``scripts/power_split.py`` stopped on 683 instances that fit no
group of release 1.2 (inverters among the new full-adder trees), so the split
was not made.

The slew misses are the two tie nets. Synthesis gives each constant one tie
cell, and the hand-written Booth trees feed 45 constant inputs across the die
from each (``TIEHIx1`` and ``TIELOx1``, 45 and 44 pins), together with the
reset synchronizers' inputs. Release 1.2 had few such pins. No stage splits a
tie net. ``rebuilt`` and ``record`` fail because ``views/`` and
``runs/signoff.csv`` hold release 1.2's views and figures. The utilization
rose from 52.5% placed to 54.5% with 1,222 repair buffers at the global
route, 263 hold buffers and the ECO. Each miss is listed in
``signoff/pending``.

Release 1.2 measured again
==========================

The corrected clock check on release 1.2's final layout (r22's database)
reads clk_qtr at 407.2 ps and 40.2 ps skew, clk_half at 364.4 ps and clk_core
at 271.2 ps in func, all within their limits, where the uncorrected check had
given 338, 302 and 218 ps. The README, the release notes and the integration
notes now give these figures.

Open
====

- clk_qtr misses the insertion and skew limits by 46 and 8 ps on the final
  layout; the SRAM branches' estimate and the gates' place are the lead.
- The tie nets need splitting (one tie cell near each constant pin, before
  placement) for the slew limit.
- Utilization is 0.5 points above its band on the final layout.
- The power split of release 2.0 waits for ``scripts/power_split.py`` to
  learn its groups.
- The ECO's route restart after DRT-1231 ran three times here; the cap of
  four attempts was not reached.
