.. ============================================================================
.. r26_freeze_placement.rst    Release 2.0 outline and placement
.. ============================================================================

===================================================
R26 Release 2.0 outline, floorplan and placement
===================================================

The freeze RTL (run r25) was placed on the outline derived for it, 199.2 um
by 278.88 um, through detailed placement (``make place``), with scan, the
clock gates, OCV and the clock uncertainties of the constraints in. The
stages are those of release 1.2. The floorplan changed in four places, each
driven by the outline through the script's queries:

- Pins are given along each edge from its start, the notch edges from the
  inside corner, so that the observation pins follow the notch.
- The capture pairs stand a halo below the notch, one pitch apart, and no
  longer at fixed heights of 46 and 94 um.
- The script fails when the correlation pairs and the basis table do not fit
  the west column, or when the capture group or the column reaches into the
  south band.
- The channels between the live and frozen macros carry no soft blockage, so
  that the correlator's read-modify-write datapath can be placed beside its
  live macros.

A trial placement of an earlier state of the RTL on a provisional outline of
198 um by 277.2 um gave 1.14 times the synthesized cell area when placed and
fixed the outline's derivation (design specification, section 4.1). The
same trial with the channels blocked and with the two middle channels open
gave the bus lengths of the section on the live SRAM buses.

Results
=======

The following table gives the placed design against release 1.2's
placement (r22, the same stages on the 208 um by 291.2 um outline, its
database read by the same report script).

=============================== ================= =================
Figure                          r22 (release 1.2) r26
=============================== ================= =================
Cells placed                    69,811            53,315
Cell area                       8,608 um2         6,796 um2
Utilization over the L          51.9%             52.5%
L core area                     48,017 um2        44,010 um2
clk_core worst setup, SS        +37.3 ps          +102.5 ps
clk_half worst setup, SS        +258.2 ps         +190.4 ps
clk_qtr worst setup, SS         +422.4 ps         +466.0 ps
clk_ring worst setup, SS        +5,050.4 ps       +5,069.2 ps
Failing endpoints               0                 0
=============================== ================= =================

Setup is taken with ideal clocks and placement parasitics, with the flow's
constraints (5% OCV and the uncertainty of each clock). Every clock has a
slack above zero, so placed setup lies well within 5% of each period. The worst paths are these (``build/iqmc/reports/8_detail_place.*``):

.. code-block:: text

   clk_core  u_filter.ref_data[8] -> u_filter.u_tree_inphase.held[0][286]   +102.5 ps
   clk_half  u_channelizer.u_obs.sample_i[10] -> u_channelizer.u_obs.i_sin[30]  +190.4 ps
   clk_qtr   u_tap_ctrl.load_ack -> u_merge.load_done                     +466.0 ps

The filter's path is that of release 1.2. The channelizer's product now runs
through six kit full adders in series, and still leaves 190 ps of its
1,778 ps. No long path needed a change of the RTL.

The utilization script (``scripts/utilization.tcl``) reads 52.5% over the L
on the placed database, inside its 52% to 54%:

.. code-block:: text

   utilization: PASS 52.5% over the L (53315 cells 6796 um2, 18 macros 16311 um2,
   L core 44010 um2), band 52% to 54%

The picture ``runs/r26_placed.png`` shows the placed cells by unit. The
filter fills the middle of the south band between the TX pins, the
channelizer lies between it and the capture group, and the merge lies in the
channels against its frozen macros and along the column's east side.

Live SRAM buses
===============

``scripts/bus_length.tcl`` follows every net on a pin of the four live
macros back through buffers and inverters to the logic that drives it, and
adds up the half-perimeter of each net, its wire capacitance at placement
and its switching power from the toggle rate of the macro pin in release
1.2's workload (r22's sign-off activity, the same function, so the same
toggles; an estimate, at 0.7 V). The following table gives the buses at
global placement.

================== ========= ========= ========= =========
Floorplan          wd_in um  rd_out um all um    power uW
================== ========= ========= ========= =========
r22, release 1.2   58,051    35,027    95,069    377.0
r26 outline, all   57,202    31,539    90,926    374.2
channels blocked
two middle         52,296    15,611    69,980    352.9
channels open
r26, all channels  46,907    11,441    60,502    331.4
open
================== ========= ========= ========= =========

The two middle rows are trials on the earlier RTL state. With an activity
file that holds no live macro pin, the script stops with ``bus_length: FAIL
no live macro pin``. With the channels
open, the live word select sits beside the macros' read pins, and the read
buses shorten by two thirds. The write bus (256 bits, each to all four
macros) cannot be shorter than the column's span of about 200 um per bit.
The correlator's accumulators stay at the foot of the column, next to the
channelizer that feeds them (named registers' centre at x 46.7, y 80.8 um,
against y 66 in r22), since the placer is not fenced. A trial held the correlator's 1,030 named
cells to a region in the channel beside live macros 1 and 2 (a database
region and group, 14 um by 100 um, set before global placement). The
global placer took the region, and then stopped on divergence twice, with
its default phi coefficient and with ``-max_phi_coef 1.03``:

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: correlator
   [INFO GPL-0015] Region area:                  1396.017 um^2
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

The flow therefore keeps no region, and the accumulators' place is listed as
open. A region set without a group was ignored by both placers.

Congestion
==========

A trial global route of the placed database (``scripts/place_congestion.tcl``,
the flow's layers and adjustment, no clock tree, 4 threads, 8 min 52 s of
routing) ended with no overflow on any layer, after 18 of its 50 extra
iterations. The open channels therefore leave the routing room that the
live and frozen macros' pins need at this stage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              754823        192982           25.57%             0 /  0 /  0
   M3              968890        354020           36.54%             0 /  0 /  0
   M4              742011         84425           11.38%             0 /  0 /  0
   M5              888098        218844           24.64%             0 /  0 /  0
   M6              721395         71931            9.97%             0 /  0 /  0
   M7              771144         86644           11.24%             0 /  0 /  0
   Total          4846361       1008846           20.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 690310 um

Release 1.2's flow route, with its clock trees, needed nine extra
iterations. The clock trees, hold buffers and the repair after the route
still add to this demand in the second part.

Clock trees and global route, a first look
==========================================

The clock-tree stage grouped the SRAM clock pins by their net and required
that net to be a domain's root, so it stopped on the gated SRAM clocks. It
now takes each SRAM gate, which stands at the clock root with the other
gates, as the root of its macro's tree, gives the macro's clock pin its
buffer, and delays the gate's clock input, one buffer at a time, until the
macro's arrival is within 15 ps of its domain's registers. ``9_cts`` then
ran on this placement (172 s). Its estimates, with placement parasitics,
against release 1.2's at the same stage:

.. code-block:: text

   clock   sinks  min_ps  max_ps  skew_ps    r22: min_ps  max_ps  skew_ps
   clk_core 1809  271.1   305.0   33.8            277.8   323.8   45.9
   clk_half  948  357.7   418.5   60.8            363.0   404.4   41.5
   clk_qtr  1719  462.0   495.9   33.9            395.8   435.8   40.0

   sram tree qtr u_gate_corr_live_2.u_gate.u_icg: mean arrival 492.1 ps against 481.0 ps at the registers

The clk_qtr tree now reaches its sinks about 60 ps later than release 1.2's
did at this stage. Release 1.2's routed layout read 338 ps at clk_qtr sinks
(limit 420 ps), 100 ps under its estimate here, so the margin is smaller but
not gone.

The hold stages and the flow's global route then ran on the same build. The
hold repair at FF inserted 2,922 buffers in func and 869 in shift (release
1.2: 2,325 and 470). The global route, with the clock trees and those
buffers, stopped after its 50 extra iterations with 59 overflows left
(GRT-0116), 22.9% usage and 756,685 um of wire:

.. code-block:: text

   M3              968890        370857           38.28%             0 /  1 /  3
   M4              742011        112141           15.11%             1 /  0 / 22
   M5              888098        252902           28.48%             1 /  1 /  7
   M6              721395         80738           11.19%             2 /  0 / 24
   Total          4846076       1109454           22.89%             4 /  3 / 59
   [ERROR GRT-0116] Global routing finished with congestion.

All 38 congested cells of the report lie in the channel between the middle
live and frozen macros (x 31.9 to 51.9 um, y 125 to 165 um), most of them
at the two macros' pin edges (x 33 and x 51 um), where the logic now placed
in the open channel meets the macros' 512 pins a side. The trial route at
placement, without trees and hold buffers, had none. The channels need a
keep-out along the pin edges, or more width, before the second part routes;
nothing after the global route was run. Run r27 adds such keep-outs, and its
route converges.

Checks
======

CI's flow through global placement, ``signoff run --early`` on the placed
database and the placed-design check (``scripts/check_placed.tcl``) were run
on this build, with the placed-design check's bad inputs.
