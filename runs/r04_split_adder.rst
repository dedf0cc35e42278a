.. ============================================================================
.. r04_split_adder.rst    Placement with the final adder over two stages
.. ============================================================================

================================
R04 Final adder over two stages
================================

The RTL change of r03 (final addition split at the rounding point, saturation
in the last stage, latency still 6) was taken through ``make place`` into a
separate build folder, and timed by ``flow/report.tcl`` on the detailed
placement at the slow corner with placement parasitics and ideal clocks. The
bench passed on the changed RTL before the run.

The following table compares the worst setup slack per clock before and
after the change.

======== ============ ============
Clock    r03 WNS (ps) r04 WNS (ps)
======== ============ ============
clk_core -191.4       +27.2
clk_half +257.1       +192.6
clk_qtr  +507.5       +452.5
clk_ring +5,125.7     +5,127.0
======== ============ ============

TNS is 0 in every clock. The synthesized netlist has 64,887 cells and 18
SRAMs. ``scripts/check_placed.tcl`` passes on the placed database: utilization
over the L is 56.0% (8,568 um^2 of cells, 16,311 um^2 of SRAMs, 44,395 um^2 of
L core), every pin is on its planned edge, the SRAMs have their planned
orientations, nothing lies in the notch, and the 16 chains are single-domain
(6 core, 3 half, 6 qtr and 1 ring chain, 106 to 316 flops each).

Not checked at this stage: hold (repaired after the clock tree), the shift
mode's timing, and the clock trees themselves. The picture of this placement
is ``runs/placed.png``.
