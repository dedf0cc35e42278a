.. ============================================================================
.. r05_cts_global_route.rst    Clock trees and global route of the full design
.. ============================================================================

================================
R05 Clock trees and global route
================================

The placed database of r04's netlist was taken through ``flow/cts.tcl`` and
``flow/global_route.tcl`` (``make -f flow/route.mk
build/iqmc/10_global_route.odb``, 8 threads). The tree is built with LVT
buffers and M5 clock wires, setup and hold are repaired with both corners
loaded, and the SDC is read again with propagated clocks. The figures below
are from ``flow/route_report.tcl`` with placement-estimated parasitics: hold at
the fast corner, everything else at the slow corner. Detailed routing of this
netlist was not started in this run.

The following table gives the slack per clock after each stage.

========= ============ =========== ============ ===========
Clock     CTS setup    CTS hold    GRT setup    GRT hold
========= ============ =========== ============ ===========
clk_core  +9.0         +10.0       +6.7         +10.1
clk_half  +176.7       +5.0        +124.5       +10.1
clk_qtr   +42.2        +8.6        +30.3        +8.5
clk_ring  +5,101.6     +9.6        +5,093.4     +10.6
========= ============ =========== ============ ===========

TNS is 0 in every clock. Global routing ends with no overflow on any layer
(25.6% of the routing resource used, 846,426 um of wire). The design holds
70,581 cells after repair, 10,117 of them buffers, and utilization over the L
is 57.3%.

The following table gives the clock trees at global route.

========= ====== ============= ============= ========== ==========
Clock     Sinks  Min ins. (ps) Max ins. (ps) Skew (ps)  Target
========= ====== ============= ============= ========== ==========
clk_core  1,809  311.8         340.6         28.8       350 / 80
clk_half  948    484.2         597.6         113.4      420 / 80
clk_qtr   1,766  503.2         612.3         109.1      420 / 80
clk_ring  117    186.4         192.5         6.1        none
========= ====== ============= ============= ========== ==========

The core tree meets its targets. The divided trees miss both, which is the
risk that the plan names for them, and it is open. Trial runs of the same
stages on the earlier netlist of r03 showed three causes:

- The placer puts the dividers at about (112, 90) um, not at x 100 in the
  south band, so the clk_core port drives about 75 um of wire to them. A
  BUFx12 at the port, INVx6 select inverters and DFFHQNx3 dividers, now in
  ``flow/cts.tcl``, brought the latest sinks from 639 to 584 ps (clk_half) and
  from 785 to 670 ps (clk_qtr) there.
- The tree builder moves each clock mux to the middle of its sinks, and a
  trial that placed the dividers and muxes beside the pin before CTS was worse
  (clk_qtr 698 to 793 ps), since the muxes moved back.
- The builder balances the free register branch against the gated branches:
  for clk_half it added a chain of six BUFx12 (about 200 ps).

The next attempt, to be judged at CTS: fix the muxes and clock gates in place
near the root, place the dividers at x 100 as planned, and build the gated
branches with fewer levels. Each SRAM clock pin has its own BUFx4 fed from two
levels above the nearest register leaf, and hold repair after the tree added
about 4,760 buffers.
