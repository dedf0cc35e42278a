.. ============================================================================
.. r44_reset_runs.rst    Second bench: basis writes at every clk_qtr phase, ring reset in a core reset
.. ============================================================================

====================================================================
R44 Second bench: basis writes at every clk_qtr phase, nested resets
====================================================================

Release 2.1 answers a basis write that a core reset cuts short from a store
record in clk_qtr, which only the ring reset clears (run r41). Two points of
that repair were not simulated: ``test=basis_reset`` tried each offset of the
reset at one clk_ring to clk_qtr phase, and a ring reset during a core reset,
which reaches the record only at the first clk_qtr edge after the core
release, was argued from the synchronizers' depths. This run adds both to
the second bench. Neither changes the RTL, so the layout of r43 stands.

basis_reset at eight phases
===========================

The dividers restart a fixed number of clk_core edges after ``rst_core_n``
rises, so the clk_qtr phase of a time is its distance from the last rise, in
clk_qtr cycles. Each point now starts its write on the first clk_ring edge
that puts the last byte in a given eighth of the clk_qtr cycle, and each
offset of the fall, now 0 to 125 ns in 5 ns steps, is tried in all eight:
208 points for each half, 760 us of simulation in 16 to 19 s. The run's
watchdog went from 0.8 to 1.5 ms.

The RTL at commit ffa1945 passes. The fall after which the write was stored
and answered OK moves with the phase by about one 5 ns step:

.. code-block:: text

   basis_reset: high half, rst_core_n falling 0 to 125 ns after the last byte, at 8 clk_qtr phases each: 163 OK (from 25.24 ns), 45 ERR_RESET (up to 25.84 ns)
   basis_reset: low half, rst_core_n falling 0 to 125 ns after the last byte, at 8 clk_qtr phases each: 152 OK (from 35.28 ns), 56 ERR_RESET (up to 30.92 ns)

The RTL of release 2.0 (commit b7947b1), and the two bad inputs
``reset_answer_at_once.patch`` and ``store_in_reset.patch`` in
``tests/cases/gating_bench``, still fail the run:

.. code-block:: text

   BENCH FAIL high basis write of 2151 answered ERR_RESET, last byte in eighth 0 of the clk_qtr cycle, rst_core_n fell 25.68 ns after it: 2151 reads c0208566, expected bd2d1edd (at 60163.217 ns, run basis_reset)

ring_in_core_reset
==================

The new run ``+test=ring_in_core_reset`` sets the store record to 0 or 1 by
one more low write where needed, following the record in the bench (each
basis write answered OK flips it, the ring reset clears it), and lets ``rst_core_n`` fall, and inside that
reset holds ``rst_ring_n`` low for 30 ns (the specified minimum of three
clk_ring cycles). It releases the core 5 to 125 ns after the ring, in 20 ns
steps, and starts a write of one half of a basis word on one of the first
four clk_ring edges that the node accepts after the ring reset, so that the
write's last byte lands from 21 ns before to 130 ns after the core release.
A second core reset of 36 cycles falls 0 to 60 ns after the last byte, in
10 ns steps, or none comes; where it would fall within 36 cycles of the
core release it is left out. More than 60 ns after the last release the
word is read back, the low half through a later high write. ERR_RESET must
leave the old word, OK must have stored the new one, a write whose last byte
comes over 60 ns after the release with no second reset must be answered
OK, and each half with each record value must see both answers. There are
896 points, 660 with a second reset, in 1.74 ms of simulation and 28 to
41 s.

The RTL passes at commit 721fb31, and at 13f96a7, where both runs share
the tasks that write a known word and read it back, with the same answers. A first version (75c44c6) read the
design's ``store_toggle`` net instead and checked it before and after each
ring reset; it agreed with the bench's count at every point, with the same
answers as below, but sign-off's mutant check could not build it, since
its mutated netlist does not keep that net.

.. code-block:: text

   ring_in_core_reset: high half, 448 points, 330 with a second core reset: store record 0: 90 OK, 134 ERR_RESET; store record 1: 90 OK, 134 ERR_RESET; last byte of a write answered OK from 39.07 ns after the core release, of one answered ERR_RESET up to 129.94 ns
   ring_in_core_reset: low half, 448 points, 330 with a second core reset: store record 0: 72 OK, 152 ERR_RESET; store record 1: 72 OK, 152 ERR_RESET; last byte of a write answered OK from 39.07 ns after the core release, of one answered ERR_RESET up to 129.87 ns

The bench's clock-gate monitors assumed that each core reset is followed by
a served request before the next one. Two changes let them follow this run.
A gate edge made before a core reset falls, for the request then pending,
belongs to the core's work on that request and is no longer judged as an
edge with the estimator idle; the first version of the run failed there on
a write answered OK. A reset whose epoch ends in a second reset before any
request was served is counted as a cut epoch, and the end-of-run counts
allow for it. ``basis_reset``, ``reset_pass`` and the other runs pass as
before.

Margin of the store record's clear
==================================

The record's clear is a synchronous reset in clk_qtr, so after a ring reset
inside a core reset it comes at the first clk_qtr edges after the release.
Copies of the RTL outside the repository delayed that clear by a chain of 1
to 8 clk_qtr flops. With up to 7 extra edges (24.9 ns) the run passes; with
8 (28.4 ns) a write that was not stored is answered OK. The eight-edge copy
is the new bad input ``tests/cases/gating_bench/store_clear_late.patch``. It
fails only this run, also with the bench of commit 721fb31:

.. code-block:: text

   BENCH FAIL high basis write answered OK, store record 1, core release 65 ns after the ring release, last byte 39.78 ns after the core release, second core reset 10 ns after it: 2083 reads 08152c09, expected 1f1f02a3 (at 521243.217 ns, run ring_in_core_reset)

Bad inputs of the second bench
==============================

Every patch in ``tests/cases/gating_bench`` was applied to a copy of the RTL
and run through the five runs of the bench at commits 75c44c6 and 13f96a7,
with the same verdicts (F failed, . passed). These
cases are run by hand, not by make or CI.

============================ ==== ===== ===== ===== ===== ===========================
Patch                        ring ring  reset basis ring  Note
                             pass merge pass  reset in
                                                    core
============================ ==== ===== ===== ===== ===== ===========================
(none)                       .    .     .     .     .
merge_gate_reset_term        F    F     F     F     F     gate monitor
merge_gate_start_term        F    .     F     .     .     shadow or new tap
refused_frozen_read          .    F     .     .     .     refused read
reset_answer_at_once         .    .     .     F     F
response_gate_ce_only        F    F     F     F     F     gate monitor
store_clear_late             .    .     .     .     F     new
store_in_reset               .    .     .     F     F
unregistered_fields          .    .     .     .     .     no run sees it (run r32)
============================ ==== ===== ===== ===== ===== ===========================

Function sign-off
=================

``make function THREADS=6`` in a clone at commit 721fb31 (sign-off's lock,
design, bench, coverage and mutant checks, with the second bench's five runs)
gave SIGNOFF PARTIAL with every check that ran passing, in 9 minutes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 511 s
   mutants: 100 % (at least 85), 30 of 30 caught; 95 % (at least 70), 19 of 20 caught

The locked bench alone catches 90% of each set, as before, and lines and
branches stay at 99.1% and 98.3% by the locked bench alone. At commit
75c44c6 the mutant check stopped with ERROR, since the bench read the
``store_toggle`` net that the mutated netlist does not keep; commit 721fb31
removed that read.

Final database checks
=====================

``make check-cases`` ran on the final database of r43 (commit 161309a, in
r43's build folder), which the earlier run of the cases did not have. Each
of its 24 bad inputs failed on its own finding, in 48 minutes; the
clock-branch case found its one register clock pin on a branch net of 185.

Not done
========

- The clk_ring to clk_qtr phase is measured from the last rise of
  ``rst_core_n`` by the bench, not read from the design's clk_qtr.
- ``ring_in_core_reset`` holds the ring reset at its minimum of 30 ns and
  starts it 5 to 15 ns after the core reset falls; longer ring resets and
  other places inside the core reset were not run.
- The runs are RTL simulation only.
