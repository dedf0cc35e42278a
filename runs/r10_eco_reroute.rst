.. ============================================================================
.. r10_eco_reroute.rst    ECO on the routed database, routed again from a new global route
.. ============================================================================

=====================================================
R10 ECO on the routed database, routed again in full
=====================================================

Commit 06cb543 (stage ``flow/eco.tcl``, 12_eco), built in the folder of r09,
so that only 12_eco and the stages after it ran. 8 threads.

What it does
============

r09 left 2 signal pins over the slew limit and 37 (func) and 40 (shift) hold
endpoints at FF, the correlation SRAMs' write data. The flow's two-corner
session, read with sign-off's parasitics, showed the same -10.4 ps as
sign-off, so the ECO repairs on the detailed route's own extraction:

.. code-block:: text

   eco before: setup 4.6 ps, hold -10.4 ps
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 390 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 451 hold buffers.
   eco: 454 cells new or resized
   eco repaired: setup 4.6 ps, hold 10.0 ps

The ECO of r08 (commit f673c84) routed only the changed nets, in a session
with no global route of its own. Its router took every net's guide (680,174
guides, track assignment of all 537,000 wires) while the old wires were still
in place, and met over a million markers. This stage removes every signal
wire, makes the global route again with its stage's settings, and routes in
full around cells that moved only where they changed:

.. code-block:: text

   Total          5438143       1249149           22.97%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 16469.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.         (last pass)
   eco routed: setup 10.5 ps, hold 3.0 ps

Detailed route 41 minutes (the stage 58, of which 5.5 waiting for another
build's detailed route to end, since two at once do not fit in memory).

Sign-off
========

``make signoff RECORD=1`` on this build:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 6 pins over; worst _104931_/B 0.3769 ns
                      (at most 0.32), _105553_/B 0.3557 ns (at most 0.32)
   FAIL  slack        pending/hold/func/*: nothing fails under the pending row
                      hold/shift/FF: -0.00582 ns (at least 0),
                      u_gearbox.pack_data[8]$_DFFE_PP_/QN to
                      u_capture.write_data[8]$_DFF_P_/D; 9 of 11754 endpoints miss
   SIGNOFF FAIL iqmc (not signed off): 26 passed; failed: slack; open: electrical

Hold in func passes at every corner. The full route gave new wires, so new
long nets passed the slew limit (the worst a NAND2x1 in RVT on a single 53 um
wire) and the shift hold of nine crossings moved by a few ps: core to half
(``u_gearbox.pack_data`` to ``u_capture.write_data``) and ring to qtr
(``u_ring_node.req_addr`` to ``u_regs.access_addr``), which the ECO's func
repair does not see. The own checks all passed on this layout (clock trees
unchanged from r09, SLVT 12.0% of 70,381 cells, utilization 53.1%).

================================ =============== =============== =========
Figure                           r09             r10             Limit
================================ =============== =============== =========
Setup slack, worst               +4.6 ps         +10.5 ps        0
Hold slack, worst                -10.4 ps (FF)   -5.8 ps (shift) 0
Hold endpoints missing           37 / 40         0 / 9           0
Signal pins over 0.32 ns at SS   2               6               0
Clock slew at TT                 40.1 ps         36.1 ps         60
Static IR drop                   2.49%           2.52%           3%
Power at TT                      84.9 mW         85.0 mW         none
Wire length                      717,002 um      718,561 um      M7
================================ =============== =============== =========

Next
====

A second full route would move other wires again. A cell and its twins of
the other thresholds have the same outline and pins in this kit, so the last
misses are taken by threshold swaps that change no wire (r11).
