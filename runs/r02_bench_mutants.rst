.. ============================================================================
.. r02_bench_mutants.rst    Bench, mutants and coverage on the RTL
.. ============================================================================

==============================
R02 Bench and mutants on RTL
==============================

The bench was run on the RTL by ``signoff run signoff/iqmc.toml --only
lock,design,bench,mutants`` and ``--only coverage`` at NUM_TAPS = 3.

First mutant run
================

With no mutant on, the bench failed on the RTL as Yosys reads it, while it
passed on the RTL itself.

.. code-block:: text

   error run: with no mutant on, run test=workload of iqmc_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL tx_out 08140222 at cycle 8700 ...

Register read-back showed the cause: FREQ[1] and TAP[1] read 0 after a write.
Yosys writes a variable part-select on the left of an assignment
(``config_freq[16*index +: 16] <= ...``) as a shift with a negative offset and a
part-select with a signed, negative base, which the simulator of that check
reads as out of range. The two such writes (FREQ in iqmc_regs, TAP in
iqmc_merge) were rewritten as loops over constant part-selects, which is the
same logic. The check then ran.

Survivors and the tests that followed
=====================================

The following table lists the first draw's survivors and what became of them.

=== ========================================== ================================
No. Mutant                                     Now
=== ========================================== ================================
13  reference oscillator sine bit 0 stuck at 1 caught: frozen sums compared
14  clock of live SRAM 1 stuck                 caught: carrier 1 a pass carrier
18  ring synchronizer first stage preset stuck caught: early ring frame
20  replay SRAM clock inverted                 survives
91  settle term inverted in the estimate start caught: settle run
94  gearbox arm register reset value inverted  survives
97  capture read register reset value inverted caught: abort after reset
100 replay start register reset value inverted survives
=== ========================================== ================================

Three survivors cannot be seen in a zero-delay RTL simulation. Survivor 20
reads a capture SRAM half a cycle early, and the SRAM holds its output while
idle, so the word is the same. Survivors 94 and 100 change only a clock-gate
enable for one cycle after reset. They stay listed.

The draw with ``--seed 2`` left four survivors (3, 8, 99 and 105). An
eleventh run (``test=start_write``) was added later for survivor 105. It
sweeps a FREQ write over nine offsets around an estimate start and checks the
rule of the interface specification (section 4.1), that the write belongs
wholly to the starting estimate or wholly to the next one, against the model
(taps, response words and the partner's frozen word). It passes on the RTL and
fails on a copy in which the old pairing is held for the whole estimate, but
survivor 105 still survives it. A trace of the mutant on the RTL showed why:
the mutant holds the pairing only in the start cycle, when the sequencer is in
its arm state and nothing reads the pairing, so no port can see it. The other
three are alike. Survivor 3 leaves the quarter divider unreset, which comes out
of reset in phase or two clk_core cycles late while clk_qtr logic is still held
in reset. Survivor 8 allows a tap-load request one cycle earlier, when no
request can yet arrive. Survivor 99 sets the accumulate flag one cycle later,
together with the pass start, and it is read only at the end of a pass. After
the eleventh run, that draw still catches 28 of 30 and 18 of 20, and the
default draw is unchanged.

Figures
=======

The following table gives the figures before and after the bench changes.

========================= ======== ========
Figure                    Before   After
========================= ======== ========
Runs                      9        10
Mutants caught, all       26 of 30 29 of 30
Mutants caught, control   16 of 20 18 of 20
Line coverage             99.52%   99.84%
Branch coverage           98.59%   99.22%
Simulation time, all runs 14.3 s   13.7 s
========================= ======== ========
