.. ============================================================================
.. release.rst    Release 1.0 of Nausori-IQMC
.. ============================================================================

============
Release 1.0
============

1 Contents
==========

Release 1.0 is the block ``iqmc`` as built by the flow of commit d3de1c5 from
an empty build folder (run r16, record ``runs/r16_release_build.rst``). It
contains:

- the RTL, frozen at commit 50ed830 and unchanged since,
- the testbench, the reference model and the bench cases,
- the constraints of modes ``func`` and ``shift`` (``constraints/``),
- the flow: ORFS synthesis settings and the project's Tcl stages (``flow/``),
- the sign-off configuration and the specification's limits (``signoff/``),
- the committed views (``views/``): LEF, pin order, Liberty models at SS, TT
  and FF, and SDC of each mode,
- the views that ``make views`` builds and that are not committed: GDS,
  final netlist and SPEF at each corner,
- the design specification, interface specification, units document,
  integration notes and review table (``doc/``).

2 How it was built
==================

The release commit's flow was cloned into a new folder with an empty
``build/``, and built by the following steps, in the same folder:

#. ``make views`` at commit 97c7f26 built every stage from synthesis to
   the views.
#. The views were committed (``make views-commit``, commit 21a195b), and
   ``make signoff RECORD=1`` gave SIGNOFF FAIL with one check failed: clock
   slew at TT, 84.5 ps at one register's clock pin against 60 ps.
#. The stage ``13_clock_sinks`` was added (commit d3de1c5). ``make`` then
   ran only that stage and the ones after it; every stage before it is the
   one built from empty.
#. The views were committed again (commit a66342b), and ``make signoff
   RECORD=1`` and ``signoff run signoff/iqmc.toml --release`` ran on the
   final layout at commit a66342b.

3 Figures against the targets
=============================

The following table gives the figures of run r16 against every target.
Sign-off figures are those of ``signoff run signoff/iqmc.toml`` at a66342b,
worst over both modes and the SS, TT and FF corners; the others come from the
project's own checks on the same layout.

=============================== ========================== ======================================= ==========
Target                          Required                   r16                                     Met
=============================== ========================== ======================================= ==========
TX throughput                   1.0 sample per cycle       1.0 (bench ``test=workload``)           yes
TX in to TX out latency         at most 8 cycles           6                                       yes
Size                            about 50,000 cells,        64,722 cells after synthesis, 70,600    see note
                                18 SRAMs                   placed with 648 spares, 18 SRAMs
Outline                         at most 60,570 um^2        208 x 291.2 um, 60,570 um^2             yes
Setup, every clock, mode and    slack of at least 0        +12.7 ps (clk_core, func, SS, the       yes
corner                                                     filter's tap sum)
Hold, every mode and corner     slack of at least 0        +0.07 ps (shift, FF); +5.7 ps in func   yes
Utilization over the L          53% at RTL freeze          53.1%                                   yes
Insertion delay, clk_core       at most 350 ps             218 ps (func), 211 ps (shift)           yes
Insertion delay, divided clocks at most 420 ps             355 ps (qtr, func)                      yes
Skew within each domain         at most 80 ps              67 ps (qtr)                             yes
Clock slew at TT                at most 60 ps              38.5 ps                                 yes
Signal slew at SS               at most 0.32 ns            no pin over                             yes
Static IR drop                  at most 3% per rail        1.81% VDD, 1.79% VSS                    yes
Power, workload at TT           none given                 84.9 mW, 67.0 mW of it SRAMs            n/a
DRC, routing, LVS               clean                      clean (stock-block DRC classes not      yes
                                                           judged), 0 router markers
Final netlist against the RTL   proved                     proved or simulated equal               yes
SLVT share                      at most 28% of cells       11.2%                                   yes
Mutants caught                  26 of 30, 14 of 20 control 29 of 30, 18 of 20                      yes
Line and branch coverage        90%                        99.8%, 99.2%                            yes
Scan                            16 chains, no domain mixed 16 chains, 4,609 flops, flushed         yes
Four-state run                  no unknown control output  none unknown                            yes
Notch                           no cell, wire or strap     none                                    yes
Liberty models against block    within 3 ps                3.58 ps (``ring_out_data[4]``, SS)      no
=============================== ========================== ======================================= ==========

The block is about 30% over its planned size of about 50,000 cells at the
smallest allowed NUM_TAPS (r01); the requirement gives the size as an
estimate, and sign-off's size check passes.

4 Sign-off
==========

``make signoff RECORD=1`` at a66342b gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS iqmc: 28 passed; not applicable: lock, frozen, antenna, levels,
   faults, record

``signoff run signoff/iqmc.toml --release`` on the same build and commit,
with its own output folder, gave SIGNOFF PASS and compared the recorded
figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS iqmc: 29 passed; not applicable: lock, frozen, antenna, levels,
   faults

Lock is not applicable in the release clone; ``signoff run
signoff/iqmc.toml --only lock`` passed in the project's own checkout. Every
reason for a check that is not applicable is printed by sign-off: the
configuration freezes nothing, the kit has no antenna rules, no macro is a
hardened block, and no fault is listed.

Of the project's own checks on the final layout, scan shift, four-state,
insertion delay and skew per domain, SLVT share, utilization over the L and
the notch pass. The Liberty check fails: the models' clock-to-output arc of
``ring_out_data[4]`` at SS is 312.1 ps against the block's 315.6 ps, 3.58 ps
against a 3 ps margin, where r15 read 2.6 ps. The models build these arcs
from the output driver's table without the wire to the pin. The miss is
listed in ``signoff/pending`` and in the README, and the integration notes
(section 10) tell the parent to add 4 ps to the ring outputs' arcs. Because
of it, ``make signoff`` exited 1 at a66342b.

The worst hold slack is +0.07 ps, in shift mode at FF, on
``u_gearbox.pack_addr[3]`` to ``u_capture.write_addr[3]``.

5 Not run or not checked
========================

The following were not run or not checked for this release, or were run
with a limit that the sign-off states:

- The lock comparison is not applicable in the release clone, which has no
  locked files beside it. It was run in the project's own checkout with
  ``signoff run signoff/iqmc.toml --only lock``.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The kit has no antenna rules, so the
  antenna check is not applicable.
- The DRC deck ran on 126 of the die's 630 windows, and markers in the rules
  that stock blocks break too are not judged.
- The fakeram SRAMs have no layout, no characterized power and only typical
  timing views. Power, IR drop and every path to or from an SRAM are
  estimates (integration notes, section 8).
- The RTL check compares with ``scan_en`` and ``test_mode`` at 0 and leaves
  the scan outputs out; some of its compare points rest on random cycles
  rather than a proof.
- A capture cycle in test mode (``scan_en`` at 0 with ``test_mode`` at 1)
  is not timed, since only modes ``func`` and ``shift`` are constrained.
- Orientations other than R0 and parent routing over the block were not
  checked.
- Hold is repaired with both corners in one session; the repair one corner a
  session (r14) is not in this release.
- The timing that the stage ``13_clock_sinks`` prints after its route does
  not match a new session on its saved database (r16 record); the
  sign-off's own timing is the one that counts.
- Mutant survivors 20, 94 and 100 of the default draw and 3, 8, 99 and 105
  of the second draw are not caught at the ports in a zero-delay
  simulation.
- The block is about 30% over its planned size at the smallest allowed
  NUM_TAPS (r01).
