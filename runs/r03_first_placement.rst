.. ============================================================================
.. r03_first_placement.rst    First placement of the full design
.. ============================================================================

=========================
R03 First placement
=========================

The full design at NUM_TAPS = 3 was taken through ``make place``: ORFS
synthesis at the slow corner, floorplan on the L outline, power grid, scan
swap, timing-driven global placement, scan stitching into 16 chains, repair
and detailed placement. The timing below is from ``flow/report.tcl`` on
``8_detail_place.odb``, at the slow corner with placement parasitics and ideal
clocks.

Result
======

The following table gives the worst setup slack per clock.

======== ======== ======== =======
Clock    WNS (ps) TNS (ps) Failing
======== ======== ======== =======
clk_core -191.4   -1,176.8 11
clk_half +257.1   0        0
clk_qtr  +507.5   0        0
clk_ring +5,125.7 0        0
======== ======== ======== =======

Every failing endpoint is a bit of the filter's rounded sum, from the two
carry-save rows.

.. code-block:: text

   Startpoint: u_filter.u_tree_inphase.sum_row[0]$_DFF_P_
   Endpoint: u_filter.inphase_rounded[18]$_DFF_P_
     ... 31 cells, almost all MAJx2_ASAP7_75t_SL ...
                             1025.2   data arrival time
                              833.8   data required time
                             -191.4   slack (VIOLATED)

Diagnosis
=========

The final adder was written as a carry look-ahead over 4-bit carry-select
groups, but the mapped netlist is a ripple of majority cells across 31 bits.
ABC restructures the flattened cone and maps it for area once its own delay
estimate, which has no register overhead, uncertainty or wires, meets its
target. A run with ABC's delay target cut from 889 to 600 ps gave the same
netlist, cell for cell, so the target does not steer it.

Fix
===

The addition is split at the rounding point over two stages, which keeps the
latency at 6: the first stage takes only the carry out of the 15 bits below
the point and registers the upper rows, the second adds the upper 20 bits
with that carry in, and saturation moves into the last stage, which had
carried no logic. Record r04 gives the figures after the change.
