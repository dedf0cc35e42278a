.. ============================================================================
.. r19_shift_hold_target.rst    Threshold ECO with a 6 ps shift-hold target
.. ============================================================================

================================================
R19 Threshold ECO with a 6 ps shift-hold target
================================================

A trial of the threshold ECO's fix, built from r17's databases through
``12_reroute`` (the release layout up to that stage) and signed off. It
was made outside the main line and was not built from an empty folder.
Its two changes were made again on the main line at f19c266 (the
threshold ECO's limit in ps and its 6 ps target) and fbe1fd4 (the
synthesis stamp free of the checkout's path), and first built there in
r20. The trial's own commits and views were not kept.

Cause
=====

Sign-off's worst hold slack in r16 to r18 is +0.07 ps, in shift mode at
FF, on ``u_gearbox.pack_addr[3]`` to ``u_capture.write_addr[3]``. The
stage ``13_vt_eco`` was written to take every shift endpoint below 2 ps at
FF and swap the cells of its worst path to RVT, from the endpoint back to
the launching register, until it is 2 ps clear. It passed over this one.
It gave ``find_timing_paths -slack_max`` its limit as ``sta::time_ui_sta
2.0``, which is 2e-12, where the command takes the session's unit (ps).
So it took only the 8 endpoints below 0. Read in a session of its own on
r17's ``13_vt_eco`` database and ``12_reroute`` extraction, the same
search gave 14 endpoints below a limit of 2 and none below 2e-12; after
the stage, 16 endpoints lay below 2 ps, 53 below 5 ps and 132 below 10 ps
(the flow's shift constraints, whose scan-input hold budgets are 10 ps
tighter than sign-off's).

Change
======

The limit is given in ps, and the target is 6 ps. The sign-off tool's notes on closing (``signoff help closing``,
section "asap7, at 20,000 cells and more") report hold inside a block
reading 4 to 6 ps worse in a parent's flat timing than in the block alone;
func hold ends at +5.7 ps at FF. Views were rebuilt from the trial's
layout, and the synthesis stamp was made free of the checkout's path after
the sign-off (it changes every stage's stamp once and no stage's inputs).

``13_vt_eco`` on r17's ``12_reroute`` database:

.. code-block:: text

   vt_eco: 65 endpoints below 6.0 ps, 66 cells to RVT for hold, 2 endpoints still below 6.0 ps
   vt_eco: shift hold -0.3 ps, setup 726.6 ps

The 66 swaps are 64 scan flops (SDFHx1, LVT to RVT) and 2 buffers, and
change no wire. The two endpoints left below 6 ps are scan-chain inputs
(``u_merge.g_i[1][13]/SI`` at -0.3 ps and ``u_correlator.live_we/SI`` at
5.4 ps), each 10 ps better at sign-off's budgets. Sessions of their own on
the stage's database and the same extraction read, before and after:

================================ =============== ===============
Figure (flow's constraints)      r17             r19
================================ =============== ===============
Shift hold at FF, below 2 ps     16 endpoints    1
Shift hold at FF, below 5 ps     53 endpoints    1
Shift hold at FF, below 10 ps    132 endpoints   90
Func setup at SS, worst          +12.65 ps       +12.65 ps
Func hold at FF, worst           +5.43 ps        +5.43 ps
================================ =============== ===============

Build and sign-off
==================

``make views`` then ran ``13_vt_eco``, ``13_clock_sinks`` (2,333 s, the
same pin moved), ``6_final`` and the views; ``make signoff RECORD=1`` with
those views on that build:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        48 of 48 items passed, 378 s
   PASS  drc          3 of 3 items passed, 1482 s
   SIGNOFF PASS iqmc: 28 passed; not applicable: lock, frozen, antenna, levels,
   faults, record

The own checks on that layout, from the same ``make signoff``, all passed:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 4609 flops (6_final)
   fourstate: PASS 9376 clk_core and 834 clk_ring edges, 0 and 0 with an unknown output
   clock_tree: PASS (insertion delay and skew per domain as r18)
   slvt_share: PASS 11.2% SLVT of 70600 cells (LVT 9934, RVT 52791, SLVT 7875), limit 28%
   utilization: PASS 53.1% over the L, band 52% to 54%
   notch: PASS
   liberty_check: PASS margin 3.0 ps; slow +1.09 ps at outputs, typical +0.78 ps,
                  fast +0.61 ps (ring_out_data[0]); inputs within 0.01 ps
   worst_paths: PASS shift FF: hold scan_clk +5.7 ps

The worst paths are r18's but for two: clk_ring setup in func at SS reads
+4,996.8 ps (r18: +5,000.1), and shift hold at FF is the path below.

Results
=======

================================ =============== =============== =========
Figure                           r18             r19             Limit
================================ =============== =============== =========
Hold slack, worst                +0.07 ps        +5.7 ps         0
                                 (shift, FF)     (func and
                                                 shift, FF)
Shift hold at FF, worst          +0.07 ps        +5.7 ps         0
Setup slack, worst               +12.7 ps        +12.7 ps        0
Power at TT                      84.924 mW       84.924 mW       none
Cells                            70,600          70,600          none
================================ =============== =============== =========

The worst shift hold path at sign-off is now ``u_correlator.sum_i[3][21]``
to ``u_correlator.live_we`` (+5.7 ps), the same path as func's worst at FF;
``u_capture.write_addr[3]`` is not among the paths of sign-off's shift hold
report at FF.

Not run
=======

The trial was not built from an empty folder, and its release run was not
made. Its stages before ``13_vt_eco`` are r17's. The synthesis stamp's
change came after this sign-off.
