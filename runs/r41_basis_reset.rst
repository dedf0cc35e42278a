.. ============================================================================
.. r41_basis_reset.rst    Basis writes cut short by a core reset
.. ============================================================================

==========================================
R41 Basis writes cut short by a core reset
==========================================

ERR_RESET tells the ring master that an access had no effect (interface
specification, section 5.1). A core reset keeps the SRAMs and the basis
staging register, so a basis write that the core has stored outlives it. In
release 2.0 the ring node answered ERR_RESET as soon as ``core_reset_ring``
rose while it waited for the acknowledge, whatever the clk_qtr end had done.
Two ways were traced. The write was stored and ``ack_toggle`` flipped, but
the toggle was still in ``u_sync_ack`` when the reset cleared it. Or the
write was stored (for a low half, ``basis_staging`` loaded) before
ACCESS_ACK, and the dividers stopped, so no acknowledge was ever sent.

Test
====

The second bench has a new run, ``+test=basis_reset``. For each half of a
basis word it writes a known word, then writes the half under test with new
data and lets ``rst_core_n`` fall 10 to 125 ns after the clk_ring edge that
takes the write's last byte, in 5 ns steps, for the specified minimum of 36
clk_core cycles. More than 60 ns after the release it reads the word back,
the low half through a later high write. ERR_RESET must leave the old word
and OK must have stored the new one, and each half must see both answers.

On the release 2.0 RTL (commit d24b364) the run fails at the first stored
write answered ERR_RESET:

.. code-block:: text

   BENCH FAIL high basis write of 2107 answered ERR_RESET, rst_core_n fell 25.16 ns after its last byte: 2107 reads bdc1dead, expected e337f18e (at 6063.217 ns, run basis_reset)

With the run's stop on the first failure taken out, in a copy of the bench
outside the repository, every failing point of the sweep was listed:

======= ====================================== ======================================
Half    ERR_RESET with the write stored (ns)   Passing points
======= ====================================== ======================================
High    25.16 to 55.79 (7 points)              ERR_RESET, old word: 10 to 20 ns;
                                               OK, new word: 60.10 ns on
Low     35.20 to 55.37 (5 points)              ERR_RESET, old word: 10 to 30 ns;
                                               OK, new word: 60.63 ns on
======= ====================================== ======================================

Fix
===

``iqmc_regs`` toggles ``store_toggle`` on the clk_qtr edge that writes the
basis table or the staging register, with the same enables as those writes.
Only the ring reset clears it, through a new synchronizer ``u_sync_ring_qtr``
in clk_qtr. The ring node synchronizes it (``u_sync_store``) and keeps its
value at each issue. When a core reset comes while it waits, the node reads
the record three clk_ring edges later and answers OK if it has changed, and
ERR_RESET if not. The dividers stop within two clk_core cycles of the fall,
so the last possible store precedes the read.

The clocks can stop with an access half done and restart with it. The
regs therefore issue nothing to the merge and load nothing into the staging
register while ``rst_handshake_qtr`` is 1, and a write left in
``access_valid`` at the stop is not stored at the restart.

With the fix (commit f912642) the run passes in 1.3 s:

.. code-block:: text

   basis_reset: high half, rst_core_n falling 10 to 125 ns after the last byte: 20 OK (from 30.05 ns), 4 ERR_RESET (up to 25.74 ns)
   basis_reset: low half, rst_core_n falling 10 to 125 ns after the last byte: 19 OK (from 35.41 ns), 5 ERR_RESET (up to 30.39 ns)
   basis_reset: 410 ring accesses (longest read 180 ns, write 250 ns), 86.5 us
   BENCH PASS

Two bad inputs in ``tests/cases/gating_bench`` were run by hand on a copy
with the fix. ``reset_answer_at_once.patch`` restores the immediate answer,
and ``store_in_reset.patch`` lets the regs issue and store in the handshake
reset. Each fails the run at the high half's 25 ns point, the second because
the write issued before the stop was stored at the restart.

On the fixed RTL, ``make function`` passed (lock, design, bench, coverage,
mutants), and ``make check-gearbox-proof`` proved mutant 97 again in both
modes, with its harness given the new ports.

Not covered
===========

- The run's clocks have one fixed phase, and its seed changes only the
  data, so each offset is tried at one clk_ring to clk_qtr phase.
- Writes whose last byte comes during the reset are not in the sweep, which
  starts 10 ns after the byte.
- A ring reset during a core reset clears the record on the first clk_qtr
  edge after the release. The argument that this settles before the next
  issue rests on the reset synchronizers' depths and is not simulated.
