.. ============================================================================
.. r14_hold_by_corner.rst    Hold repair with both corners loaded against one
.. ============================================================================

====================================================
R14 Hold repair with both corners loaded against one
====================================================

The clock-tree stage of r12 inserted 3,159 hold buffers in a session with
the SS and FF corners loaded together. This run measures how many of them
come from that session rather than from sign-off's paths, which are timed
one corner at a time. The clock-tree stage was run again from r12's
``8_detail_place.odb`` in a scratch folder, at 4 threads, and saved just
before its repairs. Its pre-repair report equals r12's (clk_qtr hold
-124.9 ps, 477 failing). Every figure below is the flow's, with placement
parasitics, in mode ``func`` unless a line says otherwise.

Measurement
===========

The following table counts the endpoints below the repair's 10 ps margin at
FF, with both corners loaded and with FF alone.

============== ====================== ======================
Capture        Both corners           FF alone
============== ====================== ======================
clk_core       101, worst -54.9 ps    101, worst -54.9 ps
clk_half       215, worst -16.8 ps    213, worst -16.8 ps
clk_qtr        249, worst -124.9 ps   235, worst -69.5 ps
clk_ring       10, worst -5.4 ps      10, worst -5.4 ps
SRAM pins      416, worst -42.6 ps    416, worst -42.6 ps
Shortfall      31,457 ps              22,997 ps
============== ====================== ======================

Only paths between clk_half and clk_qtr differ. With both corners loaded,
the late source latency of clk_qtr at FF takes the SS delays of the port
buffer, the divider and the mux (mux output at 129.7 ps against 76.0 ps on
``u_correlator.obs_down[24]``), while the tree after the mux is timed at FF.
147 endpoints, mostly the correlator's reference and observation registers
fed from the channelizer, read 55.5 ps worse. At SS the same crossings read
about 50 ps worse. Setup within 100 ps of failing, every same-clock path, and
every path in mode ``shift`` (one clock, scan_clk) read the same either way.
SS has hold misses of its own (241 endpoints, worst -86.6 ps, SS alone), so
both corners still need repair.

Fix tried
=========

Hold was repaired in a session with FF alone, then in one with SS alone,
and setup was checked with both loaded. The same split was tried in the
global-route stage, since its own two-corner hold repair put the saved
buffers back (855 against r12's 95).

=================================== ============ ==================
Figure                              r12          one corner a session
=================================== ============ ==================
Hold buffers after 9_cts            3,159        2,379
Hold buffers after 9_shift_hold     3,675        2,894
Hold buffers after 10_global_route  3,770        2,995
Cell area after 10_global_route     9,137 um^2   9,085 um^2
Hold, FF alone, 10_global_route     +10.0 ps     +8.2 ps
Hold, SS alone, 10_global_route     n/a          +27.4 ps
Setup, SS, 10_global_route          +1.1 ps      +1.0 ps
Clock-tree stage time (4 threads)   3 min 20 s   5 min 19 s
=================================== ============ ==================

Not done
========

The ECO stage repairs hold on the detailed route's extraction with both
corners loaded too, and was not split. Since the crossings read about 50 ps
worse there as well, it would be expected to put buffers back once more; this
was reasoned from the measurement and not run. The change was therefore not taken into the
closure build, which had started from the earlier stages. Its scripts were
not kept; the split was written again, for every hold repair, in r20. Power was not measured, and
no run went past global route or through sign-off.
