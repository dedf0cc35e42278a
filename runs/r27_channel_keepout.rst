.. ============================================================================
.. r27_channel_keepout.rst    Pin-edge keep-outs in the correlation channels
.. ============================================================================

==================================================
R27 Pin-edge keep-outs in the correlation channels
==================================================

Run r26 left the correlation channels wholly open. Its flow route, with the
clock trees and hold buffers, stopped with 59 overflows, all at the pin
edges of the middle live and frozen macros. Each pair now has a soft
blockage 3 um wide beside each pin edge, outside the 2 um halo, so that the
middle 8 um of each channel stays open for the correlator's datapath
(``flow/floorplan.tcl``). Nothing else changed: the RTL is the freeze's
(efbfb12) and the synthesized netlist that of r26. The build ran from the
floorplan through the flow's global route.

Results
=======

The following table gives the figures against r26.

=================================== ============== ==============
Figure                              r26            r27
=================================== ============== ==============
Utilization over the L, placed      52.5%          52.5%
clk_core worst setup, SS, placed    +102.5 ps      +119.1 ps
clk_half worst setup, SS, placed    +190.4 ps      +190.1 ps
clk_qtr worst setup, SS, placed     +466.0 ps      +518.2 ps
Live SRAM buses, global placement   60,502 um      67,739 um
Their switching power (estimate)    331.4 uW       346.6 uW
clk_qtr sinks at 9_cts (estimate)   462 to 496 ps  469 to 500 ps
Hold buffers at FF, func and shift  2,922 and 869  3,193 and 885
=================================== ============== ==============

The flow's global route (``10_global_route``, with the clock trees and the
hold buffers) converged after 16 of its 50 extra iterations with no
overflow on any layer, where r26 stopped with 59:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              754437        211696           28.06%             0 /  0 /  0
   M3              968890        363385           37.51%             0 /  0 /  0
   M4              742011        101686           13.70%             0 /  0 /  0
   M5              888098        239200           26.93%             0 /  0 /  0
   M6              721395         79387           11.00%             0 /  0 /  0
   M7              771144         96688           12.54%             0 /  0 /  0
   Total          4845975       1092042           22.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 744254 um

The keep-outs cost the live buses 7,237 um (12%) against r26, and they stay
29% shorter than release 1.2's. The correlator's accumulators stay at the
foot of the column (named registers' centre at x 45.5, y 67.3 um). The
repair and routes that follow in the stage, and everything after it, belong
to the second part. The picture ``runs/r27_placed.png`` shows the placed
cells by unit.
