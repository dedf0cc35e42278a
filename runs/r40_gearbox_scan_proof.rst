.. ============================================================================
.. r40_gearbox_scan_proof.rst    Gearbox reset proof in both modes
.. ============================================================================

=====================================
R40 Gearbox reset proof in both modes
=====================================

Control mutant 97 sets the gearbox's ``arm_q`` to 1 in reset. r32 proved it
equal to the RTL at the gearbox's outputs in functional mode, with the
sequencer's configuration inputs free, and left scan mode unproved. The
harness ``tb/iqmc_gearbox_reset_proof.sv`` now takes the mode as a
parameter, and ``scripts/gearbox_reset_proof.tcl`` runs it with
``CHECK_MODE=func`` or ``scan`` (``test_mode`` held at 0 or 1, ``scan_en``
free in both). The RTL and the mutant draw are unchanged.

Free configuration in scan mode
===============================

With the configuration still free, scan mode was refuted in 3 s. With
``test_mode`` at 1 every tree runs on scan_clk and the dividers are held,
so the qtr reset, two synchronizer stages, can fall before the core reset,
four stages. A free ``config_run`` then raises ``capture_arm`` before
``rst_core`` has fallen, the mutant's ``armed`` rises one edge early, and
its ``capture_restarts`` counts a gap that the RTL does not count.

In the block ``config_run`` is CTRL.RUN, which the reset clears and which
only a ring write can set again, and the ring node takes no request until
``core_reset_ring`` falls (interface specification, sections 6 and 7.2). A
bench probe in test mode, outside the repository, saw ``capture_arm`` at the
earliest on the eighth gearbox edge after ``rst_core`` fell, where the
mutant needs the first.

Configuration from the register file
====================================

The harness now holds ``iqmc_regs`` and ``iqmc_ring_node``, wired as in
``rtl/iqmc.sv``, with the ring's input ports free. The sequencer takes its
configuration from the register file, and the capture, correlator and merge
inputs stay free. One sequencer and register file serve both gearbox
copies, fed back from the unchanged one. ``capture_arm`` is a register, so
until the first cycle in which the copies' outputs differ a second
sequencer would be in the same state, and the sharing neither hides nor
makes up a difference. Yosys drops the merge's access status and data, which
reach no gearbox output. The model has 125 inputs, 1,970 latches and 10,746
AND gates in scan mode (r32: 209 inputs and 1,558 latches).

``make check-gearbox-proof`` now proves the mutant in both modes and must
refute each bad input in its mode:

.. code-block:: text

   engine_0: Proved output 0 in frame 49.   Property proved.  Time =    46.03 sec   (arm_q_reset, func)
   engine_0: Proved output 0 in frame 50.   Property proved.  Time =     4.93 sec   (arm_q_reset, scan)
   tests/cases/gearbox_reset_proof/pending_reset.patch: gearbox_reset_proof: FAIL outputs not proved equal: refuted (pending_reset, func mode, ...)
   tests/cases/gearbox_reset_proof/scan/restarts_reset.patch: gearbox_reset_proof: FAIL outputs not proved equal: refuted (restarts_reset, scan mode, ...)

The old bad input, the held-word flag reset to 1, is equal to the RTL in
scan mode, where ``half_first`` stays low and the held word never reaches an
output, so it stays a func case. The new scan case keeps the restart count
through a reset. Its counterexample of 42 steps writes RUN over the ring
after the release, takes one pair and a gap, and asserts ``rst_core_n``
again, so it also shows that the register path can arm a capture in scan
mode and the scan proof is not vacuous. The target took 73 s on one thread.

Each way the script can fail was run once with a changed copy of it: an
assumption added to the harness, ``test_mode`` held at the wrong value, and
a 5 s time limit, which ends in ``the proof did not finish: TIMEOUT``. A
bad input whose proof does not finish, or whose model fails these checks,
counts as not run rather than refuted.

Bench probe in test mode
========================

A probe test of the second bench, with ``test_mode`` at 1 and ``scan_en``
at 0, pulsed eight core resets with pairs and gaps across each release and
read COUNTS.RESTARTS over the ring. Its lines were the same on the RTL and on
mutant 97, as the proof says they must be. Two pairs in a row in that state
fire the gearbox's held-word assertion (``pending_phase``, "gearbox held
word met a second word"), since ``half_first`` stays low with the dividers
held. The specification defines only modes func and shift (design
specification, section 3.4), so the probe has no specified result there and
was not added to sign-off's bench runs.

Not run or not checked
======================

- The proof starts from zeros, not from any reachable state.
- The ring's outputs and the register file's memory accesses are not
  compared, since the mutant reaches them only through the gearbox's
  outputs, which are.
- The held-word assertion firing in test mode with ``scan_en`` at 0 is
  listed. No bench runs traffic in that state.
- The release build of 2.0 (r39) was made before this change, which changes
  no stage of the flow and no check that ``make signoff`` runs.
