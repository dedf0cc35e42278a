.. ============================================================================
.. r29_gate_monitors.rst    Clock gate and SRAM clock monitors in the second bench
.. ============================================================================

===========================================
R29 Clock gate monitors in the second bench
===========================================

Three mutants of the release 2.0 RTL survived sign-off's mutant runs at the
freeze (r25): mutant 20 inverts the test enable of the merge's clock gate,
mutant 23 clocks a capture SRAM on the inverted clock, and mutant 26 inverts
the reset term of a live correlation SRAM's gate. None of them changes a port
in a zero-delay simulation. The second bench's own mutant of the merge gate
without its reset term survived every run in the same way. The rules that
they break are in the unit partition, sections 3 and 6.3: every gate's test
enable is ``scan_en``, every gate's functional enable includes its domain's
synchronized reset, a clk_qtr SRAM sees a clock edge only in a cycle that
reads or writes it, and the capture SRAMs take clk_half ungated.

Monitors
========

The second bench (``tb/iqmc_gating_tb.sv``) now holds five checks, which
run in each of its runs (``test=ring_pass``, ``ring_merge`` and
``reset_pass``). Sign-off runs the bench on the RTL for coverage and on a
flat netlist for mutants, where no RTL scope survives, so the monitors are
bound to the kit's clock gate cell (``ICGx1_ASAP7_75t_L``) and to the three
fakeram macro types, and reach only the bench's own signals. They tell the
instances apart by path.

=== ================================================================= ======================
No. Check                                                             Instances
=== ================================================================= ======================
1   SE of a clock gate is never high while ``scan_en`` is low          every clock gate (19)
2   after each core reset, before the first ring access, every gate    every gate, every
    passes a clock edge and every gated SRAM takes one                 gated SRAM (10)
3   a gated SRAM takes a clock edge with ``ce_in`` low only within 16  gated SRAMs
    clk_core cycles after a core reset is released
4   all eight capture SRAMs have taken the same number of clock edges  capture SRAMs (8)
    at every falling clk_core edge
5   no estimator gate passes a clock edge from the end of a reset's    the estimator's gates
    window to the first ring access after it, while the estimator is   of the unit partition,
    idle                                                               section 6.3 (16)
=== ================================================================= ======================

The synchronized clk_qtr reset falls at the 8th clk_core edge after the
core reset is released (measured over nine resets on the RTL), so the
16-cycle window of check 3 leaves two clk_qtr cycles. Each run lists the 16
gates of check 5 and fails if it finds another number. It ends with lines
that count what was monitored, and fails if fewer than 16 gates, other than
10 gated SRAMs or other than eight capture SRAMs were bound, or if an idle
window was missed, for example::

    reset_pass: edges through all 19 clock gates and at all 10 gated SRAMs after every core reset (9 in the run), 113406 at each capture SRAM
    reset_pass: no edge through the 16 estimator gates in 9 idle windows, 889 clk_core cycles in all

The power-up release of ``rst_core_n`` now falls on a clk_core edge whose
count is a multiple of 4, as the bench's comment had stated. Before, it
fell at 100.05 ns, on edge 113. The simulated length of the runs moved
from 441.2, 470.8 and 205.0 us to 434, 474 and 202 us.

Mutants
=======

Each check was seen to fail on a mutant of its rule, made as a patch on a
copy of the RTL (a to f) or drawn by sign-off (20, 23, 26, 97, 108, run on
its flat netlist). The following table gives the check that failed first in
the final bench, and in the bench before check 5 was added. Each mutant that
failed, failed all three runs on the same check.

========================================================= ===== ===== ========
Mutant                                                    Runs  Check Before 5
========================================================= ===== ===== ========
a   merge gate's test enable inverted                     3 / 3 1     1
b   merge gate without its reset term                     3 / 3 2     2
c   u_gate_corr_live_0 opened by ``ce | ~rst``            3 / 3 5     3
d   u_gate_resp_table opened by ``ce`` alone              3 / 3 2     2
e   u_cap_ref_2 on the inverted clk_half                  3 / 3 4     4
f   the channelizer's mixer gate held open                3 / 3 5     none
20  (sign-off, flat) same change as a                     3 / 3 1     1
23  (sign-off, flat) same change as e                     3 / 3 4     4
26  (sign-off, flat) same change as c                     3 / 3 5     3
108 (sign-off, flat) ``replay_begin`` reset to 1          3 / 3 5     none
97  (sign-off, flat) the gearbox's ``arm_q`` reset to 1   0 / 3 none  none
unmutated RTL and flat netlist                            0 / 3 none  none
========================================================= ===== ===== ========

Sign-off
========

``signoff run signoff/iqmc.toml --only lock,design,bench,coverage,mutants``
in a clone of this change (``-j 4``, 5 min 22 s) gave the following lines.
With both benches, all 30 mutants of the draw ``all`` and 19 of 20 of the
draw ``control`` are caught; by the locked bench alone, which binds at a
release, 27 of 30 and 18 of 20, as at the freeze.

::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 209 s
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
            note: branches: 98.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 319 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/iqmc_gearbox.sv:51: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_gearbox.arm_q

Open
====

- Mutant 97 of the control draw survives both benches. It sets the
  gearbox's ``arm_q`` to 1 in reset. ``arm_q`` is read only together with
  ``armed``, which is still 0 in that cycle, and the gearbox's gate opens
  once more inside the reset window, so no port and no check sees it. A
  trial copy of the bench that also held the gearbox's gate to check 5
  passed on it too. Mutant 108 sets ``replay_begin`` to 1 in reset, which
  leaves the channelizer busy after reset with its mixer gate open, and
  check 5 catches it.
- Check 2 ends its window at the bench's call of a ring access, not when
  the node takes the request. No run issues one sooner than about 70 ns
  after a release. A run that accessed the ring in the first cycles after a
  release would fail check 2 wrongly.
- Mutant e is first caught on a clock edge of the power-up. A build that
  ignored the first 150 ns also failed it, in steady running.
