.. ============================================================================
.. r11_vt_eco.rst    Threshold swaps on the routed database
.. ============================================================================

==========================================
R11 Threshold swaps on the routed database
==========================================

Stage ``flow/vt_eco.tcl`` (13_vt_eco) as first written, without the scan
inputs' tighter hold budget that commit 37459d2 adds, built in the folder of
r10 so that only 13_vt_eco and the stages after it ran. 8 threads. Sign-off
ran with ``--only slack,electrical`` into a folder of its own.

The build folder of r10 and r11 did not survive its machine, so this record
keeps the figures read from the logs at the time, not the tool's lines.

What it does
============

A cell of this kit and its twins of the other thresholds (``_L``, ``_R``,
``_SL``) have the same outline and pins, so a swap between them changes no
wire and needs no new route. The stage reads 12_eco's extraction for both
corners under the shift constraints, then:

- takes to SLVT the driver of each signal net with a pin over 0.30 ns at SS
  (the limit is 0.32 ns);
- for each endpoint below 2 ps of hold at FF, takes the cells of its worst
  path to RVT, from the endpoint back to the launching register, one at a time
  until the endpoint is 2 ps clear.

Result
======

10 drivers went to SLVT and 8 launching flops from LVT to RVT; the nine shift
hold misses of r10 (``u_gearbox.pack_data`` to ``u_capture.write_data`` and
``u_ring_node.req_addr`` to ``u_regs.access_addr``) passed.

================================ =============== =============== =========
Figure                           r10             r11             Limit
================================ =============== =============== =========
Signal pins over 0.32 ns at SS   6               1               0
Hold endpoints missing (shift)   9               1               0
Hold slack, worst (shift, FF)    -5.8 ps         -2.75 ps        0
Hold in func                     pass            pass            0
================================ =============== =============== =========

The pin left over the slew limit was ``place9756/A`` at 0.3204 ns, on a net
driven by a BUFx3 already in SLVT that also feeds an SRAM's write data and a
hold buffer: a swap cannot speed it further. The hold miss left was
``scan_in[0]`` to ``u_filter.u_tree_inphase.held[0][164]/SI``, the first flop
of a chain, where this session read more than 2 ps of slack: the flow's
two-corner session reads port hold better than sign-off does (by up to 16 ps
at r08).

A second try of the stage with the scan inputs' hold budget 10 ps tighter
ended at -10.7 ps on that budget, with ``scan_in`` to ``SI`` endpoints of two
chains left: their paths hold little but the port buffer, so a threshold swap
cannot add 10 ps there.

Next
====

The scan inputs' hold budget is 10 ps tighter in every stage under the shift
constraints (``read_constraints`` in ``flow/setup.tcl``), so that the hold
repair of 9_shift_hold buffers those paths before the route; the ECO's slew
margin goes from 10 to 20%, so that the net of ``place9756`` and its like are
buffered on the extraction before the full route (r12).
