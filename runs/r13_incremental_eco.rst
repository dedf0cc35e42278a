.. ============================================================================
.. r13_incremental_eco.rst    The ECO stage rerouting only the nets it changes
.. ============================================================================

====================================================
R13 The ECO stage rerouting only the nets it changes
====================================================

The new ``flow/eco.tcl`` was run once on r12's ``11_detail_route.odb`` and its
SPEF, copied into a scratch build folder, at 8 threads. No other stage ran,
and the result was not signed off. The run decides whether the ECO can stay
incremental.

Cause and fix
=============

At r12 the ECO stage repaired slew and hold on the detailed route's
extraction, then removed every signal wire and routed the block again. The
new long wires of that route were never repaired, and two of them broke the
0.32 ns slew limit at sign-off (``place8255/A`` 0.358 ns). The stage now opens
an incremental global route before the repairs, so that the router tracks the
nets they touch. It legalizes the new and resized cells with every other cell
locked, removes the wires of each net on a new, resized or moved cell, and
routes those nets from new guides. Every other net keeps its wires. A second
``repair_design`` after the hold repair covers the nets of the new hold
buffers. Where the router stops with DRT-1231 (a pin without an access
point), the stage removes the wires of that pin's net too and routes again.
This run did not need that.

The detailed-route commands that ``detail_route.tcl`` and ``eco.tcl``
repeated now live in ``flow/route_common.tcl``, which both source.

.. code-block:: text

   eco before: setup 7.9 ps, hold -4.9 ps
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0032] Inserted 444 hold buffers.
   [INFO RSZ-0034] Found 3 slew violations.                     (second repair_design)
   eco: 458 cells new, resized or moved, 895 nets to route, 437 wires removed
   [INFO DRT-0199]   Number of violations = 1059.               (first pass)
   [INFO DRT-0199]   Number of violations = 0.                  (fourth pass)
   eco: 895 nets routed again, 437 wires removed, 98 s to repair and guide, 1727 s to route
   eco routed: setup 7.6 ps, hold -3.3 ps

Results
=======

The following table compares the ECO stage of r12 with this run. Slack and
slew are the flow's figures on the stage's own extraction, with both corners
in one session and the input ports' hold budgets 20 ps tighter than at
sign-off, so the hold figure is the flow's and not sign-off's.

=============================== ================ ================
Figure                          r12 (full route) r13 (incremental)
=============================== ================ ================
Nets routed again               every net        895
Detailed route                  57 min           29 min
Whole stage                     73 min           32 min
DRC markers after               0                0
Setup, clk_core (ps)            +9.6             +7.6
Hold, func, flow's (ps)         -2.0             -3.3
Worst signal slew at SS (ps)    358.1 (sign-off) 255.5 (flow)
Peak memory of the route        30.1 GB          30.4 GB
=============================== ================ ================

The router still visits the whole die in its first two passes (12 minutes
each), which sets the stage's time more than the number of nets does. The
worst slew, on ``place9179/A``, is a placement buffer whose wire was not
touched.

Not run
=======

Neither the threshold-swap stage nor fill, GDS and sign-off ran on this
database. The slew figure was read in the flow's two-corner session with
``report`` of ``slew_max`` on every input pin, not by sign-off.
