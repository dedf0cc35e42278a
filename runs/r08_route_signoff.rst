.. ============================================================================
.. r08_route_signoff.rst    Detailed route, first full sign-off and the ECO
.. ============================================================================

===============================================
R08 Detailed route, first full sign-off and ECO
===============================================

A stage ``flow/eco.tcl`` was written to repair all of this on the routed
database (commit f673c84). On parasitics extracted from the routed database,
it put a BUFx12 at the clk_core pin, took each clock buffer whose sinks saw
more than 60 ps at SS one size up, ran ``repair_design``, repaired hold with a
10 ps margin under the functional constraints and again under the shift
constraints, moved any signal pin that touched a supply shape along its edge
to a clear track, legalized the new cells with every other cell locked, and
removed the wires of the nets whose pins changed before an incremental global
route and a detailed route. Its repairs ran as planned:

.. code-block:: text

   eco: 5 clock buffers one size up
   [INFO RSZ-0032] Inserted 141 hold buffers.     (functional constraints)
   [INFO RSZ-0032] Inserted 338 hold buffers.     (shift constraints)
   eco: pins moved off supply shapes: {obs_in_data[15]}
   eco: 505 cells new or resized, 841 nets routed again

Its detailed route, though, met 2.2 million markers partway through the first
pass, and still over a million with the global route's layers and
adjustments set in the ECO session as well. Both runs were stopped. The cause
was not found in this run: the first suspects are the extraction at the start
of the session, which drops the router's patches, and the wires that the
incremental global route leaves to the detailed router. The stage was taken
out of the flow, so the final layout is the detailed route above, and the
five failing checks stand in ``signoff/pending`` with their figures.

Second sign-off run
===================

The layout of the detailed route was signed off again with the open items
listed (``make signoff RECORD=1``, 8 threads, about 22 minutes for the
sign-off run):

.. code-block:: text

   SIGNOFF OPEN iqmc (not signed off): 23 passed; open: routing, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The following table gives its main figures and those of the own checks on
the same layout.

=============================== ================================== =========
Figure                          Value                              Limit
=============================== ================================== =========
Setup slack, worst              +18.9 ps (clk_core)                0
Hold slack, worst               -97.4 ps (shift, SS)               0
Static IR drop                  2.12% (14.9 mV)                    3%
Power at TT                     84.8 mW, 67.0 mW of it SRAMs       none
Wire length                     712,473 um on M2 to M7             M7
DRC                             0 (41,805 stock-block markers)     0
Insertion delay, func (SS)      196 / 281 / 336 ps core/half/qtr   350/420
Insertion delay, shift (SS)     208 / 218 / 274 ps                 350/420
Skew                            29 / 37 / 67 / 2 ps                80
Utilization over the L          52.8%                              53%
SLVT share                      12.2% of 68,942 cells              28%
=============================== ================================== =========

The own checks (scan-shift simulation, four-state run, clock trees, SLVT
share, utilization and notch) all passed on the final layout. The sign-off
figures were recorded in ``runs/signoff.csv``.
