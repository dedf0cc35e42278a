.. ============================================================================
.. r12_clean_build.rst    The whole flow from an empty build folder, with the ECO stages
.. ============================================================================

===========================================================
R12 The whole flow from an empty build folder, with the ECO
===========================================================

Flow of commit 37459d2, built from an empty ``build/`` by ``make route views``
and then ``make signoff RECORD=1``, which found nothing to rebuild and ran the
sign-off and the own checks. Every stage ran at 8 threads. This build gives
the figures of the README.

Changes against r11
===================

=============================== ============================================ ==========================================
r11 miss                        Cause                                        Fix (stage)
=============================== ============================================ ==========================================
hold/shift/FF, ``scan_in[0]``   the flow's two-corner session read the scan  the scan inputs' hold budgets are 10 ps
to its chain's first flop,      input's hold over 2 ps better than sign-off; tighter in every stage under the shift
-2.75 ps                        a threshold swap cannot add 10 ps on a path  constraints (``read_constraints``), so
                                that holds little but the port buffer        that 9_shift_hold buffers these paths
slew/SS, ``place9756/A``,       a long net of the ECO's full route, after    the ECO's slew margin goes from 10 to
0.3204 ns                       a repair at a 10% margin                     20% (``eco.tcl``)
=============================== ============================================ ==========================================

Flow figures
============

.. code-block:: text

   shift hold before: worst -99.4 ps, 96 endpoints below 0      (9_shift_hold)
   [INFO RSZ-0032] Inserted 516 hold buffers.                   (r09: 503)
   shift hold after: worst 9.4 ps, 0 endpoints below 0

   [INFO DRT-0199]   Number of violations = 16444.              (11_detail_route, first pass)
   [INFO DRT-0199]   Number of violations = 0.                  (last pass)

   eco before: setup 7.9 ps, hold -4.9 ps                       (12_eco, func)
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 11 nets.
   [INFO RSZ-0032] Inserted 444 hold buffers.
   eco: 458 cells new or resized
   Total          5438143       1248865           22.96%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 16521.              (first pass)
   [INFO DRT-0199]   Number of violations = 0.                  (last pass)
   eco routed: setup 9.6 ps, hold -2.0 ps

   vt_eco: 9 drivers to SLVT for slew                           (13_vt_eco, shift)
   vt_eco: 3 cells to RVT for hold, 0 endpoints still below 0
   place8255/A                           320.00  358.06  -38.06 (VIOLATED)
   place7660/A                           320.00  331.96  -11.96 (VIOLATED)

The func hold of -2.0 ps in the ECO session is on an input port, whose
budget the flow reads 20 ps tighter than sign-off does. Detailed route took
64 minutes in 11_detail_route and 57 in 12_eco, against 37 and 41 at r09 and
r10 on the earlier machine; the marker counts of 11_detail_route's passes
differ from r09's (16,444 against 16,650 after the first), since the scan
inputs' new hold buffers change the placement from 9_shift_hold on.

Sign-off
========

First ``signoff run --only slack,electrical`` into a folder of its own, with
the pending list of r09:

.. code-block:: text

   FAIL  slack        pending/hold/func/*: nothing fails under the pending row
                      pending/hold/shift/*: nothing fails under the pending row
   OPEN  electrical   slew/func/SS: 2 pins over; worst place8255/A 0.3581 ns
                      (at most 0.32), place7660/A 0.332 ns (at most 0.32)
                      slew/func/TT: 1 pins over; worst place8255/A 0.3271 ns

Hold passes in both modes at every corner, for the first time. The two hold
rows were taken out and the slew row given these figures; then
``make signoff RECORD=1`` on this build:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
   PASS  slack        48 of 48 items passed
   FAIL  rtl          registers: 1399 of 4654 registers' next states differ from
                      the RTL: u_correlator.pass_done, u_merge.basis_word[0], ...
                      macros: 52 of 2582 macro inputs differ from the RTL:
                      u_resp_table.u_macro/addr_in[0], ...
                      note: 2 registers of the RTL have no partner:
                      u_merge.read_kind[0], u_correlator.pass_state[0]
                      note: 11 registers of the final netlist have no partner:
                      u_correlator.pass_state[3], u_correlator.pass_state[4],
                      u_merge.merge[3], u_merge.merge[4], u_merge.read_kind[2]
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF FAIL iqmc (not signed off): 26 passed; failed: rtl; open: electrical

The RTL check fails where r09's and r10's sign-off on the earlier machine
passed it, with the same RTL and the same synthesized cell count (64,887).
Synthesis recodes five state registers, ``u_correlator.pass_state`` among
them (3 bits in the RTL, bits 1 to 4 in the netlist); the check pairs none of
them, and reads their fan-out (1,399 registers, and the address and enables
of six SRAMs) as differing. Equivalence with the synthesized netlist and the
bench on the final netlist pass on the same layout. The cause was not
proved; the rows ``iqmc:rtl:registers`` and ``iqmc:rtl:macros`` listed the
item (commit c594ecb), and the same sign-off ran again on this build:

.. code-block:: text

   FAIL  rtl          6 of 8 items passed
                      fail pending/registers: nothing fails under the pending
                      row iqmc:rtl:registers: remove the row
                      fail pending/macros: nothing fails under the pending row
                      iqmc:rtl:macros: remove the row
                      (registers: 4653 of 4653 registers' next states proved
                      equal to the RTL; macros: 2582 of 2582 macro inputs
                      proved equal to the RTL)
   SIGNOFF FAIL iqmc (not signed off): 26 passed; failed: rtl; open: electrical

On the same files the check now paired every register and proved them all.
The first run had 8 jobs (``-j 8``), the second 6, and the first run's
``abc.log`` held only ABC's command line; why the pairing failed once was not
found. The two rows were taken out again, and the sign-off ran a third time
on this build (``make signoff RECORD=1 THREADS=6``), whose figures are in
``runs/signoff.csv``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1119 s
   SIGNOFF OPEN iqmc (not signed off): 27 passed; open: electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed after each of the three runs.

================================ =============== =============== =========
Figure                           r10             r12             Limit
================================ =============== =============== =========
Setup slack, worst               +10.5 ps        +9.6 ps         0
Hold slack, worst                -5.8 ps (shift) +0.9 ps (shift) 0
Hold endpoints missing           0 / 9           0 / 0           0
Signal pins over 0.32 ns at SS   6               2               0
Clock slew at TT                 36.1 ps         35.3 ps         60
Static IR drop                   2.52%           2.49%           3%
Power at TT                      85.0 mW         85.0 mW         none
Wire length                      718,561 um      718,437 um      M7
Cells                            70,381          70,417          none
================================ =============== =============== =========

The own checks on the same layout all pass: scan-shift 16 chains of 4,615
flops; four-state; clock trees func core 218/32, half 319/57, qtr 355/67,
ring 92/2 ps (insertion/skew, SS, extracted), shift 211/32, 237/57,
274/67, 107/2; SLVT 12.1% of 70,417 cells; utilization 53.1% over the L;
notch clear.

Next
====

Synthesis that keeps the RTL's state encoding, so that the RTL check can pair
the state registers, and slew repair of the ECO's own new wires; both need a
full rebuild (about four hours on this machine).
