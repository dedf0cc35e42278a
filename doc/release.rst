.. ============================================================================
.. release.rst    Releases of Nausori-IQMC
.. ============================================================================

========
Releases
========

Release 2.1 (section 1) is signed off at commit b89c36c (run r43).
Release 2.0 (section 2) is buildable from commit b7947b1, and release 1.2
(sections 3 to 7) from commit 71333e4. Release 1.1 is described in section
8, and release 1.0 in section 9.

1 Release 2.1
=============

Release 2.1 changes the ring node's answer to a basis write that a core
reset cuts short, and settles nine points of the interface specification as
the design behaves. Outline, floorplan, constraints, limits and the rest of
the function are those of release 2.0. Since the RTL changed, the layout was
built again from synthesis (run r42, record ``runs/r42_release_run.rst``),
and the flow's clock stage on the routed database finished it (run r43,
record ``runs/r43_clock_eco.rst``). The release contains what release 2.0
contains (section 2), with the views in ``views/`` written from r43's
layout.

1.1 Changes against release 2.0
-------------------------------

The following table lists the changes.

================== ==========================================================
Part               Change
================== ==========================================================
RTL                ``iqmc_regs`` toggles ``store_toggle`` on each edge that
                   writes the basis table or the staging register, and only
                   the ring reset clears it (``u_sync_ring_qtr``). The ring
                   node answers a core reset that cuts an access short by
                   that record: OK where the write was stored, ERR_RESET
                   where nothing was. Nothing is issued or stored while the
                   handshake reset is asserted (r41).
Second bench       ``test=basis_reset`` sweeps the fall of ``rst_core_n``
                   across a basis write of each half in 5 ns steps, with the
                   last byte in each eighth of the clk_qtr cycle, and reads
                   the word back. It fails on release 2.0's RTL (r41, r44).
                   ``test=ring_in_core_reset`` nests a ring reset in a core
                   reset and cuts a basis write after the release short with
                   a second core reset; it fails if the store record's clear
                   comes eight clk_qtr edges late (r44).
Interface          Sections 4.1, 4.8, 5.1, 5.2, 6, 7.2 and 7.3 settle what a
specification      reader could not; section 5.2 gives the new answer.
Sign-off           The store toggle joins the synchronized crossings.
configuration
Flow               Stage ``13_clock_eco`` (``flow/clock_eco.tcl``) after the
                   threshold swaps: an SRAM more than 72.4 ps ahead of its
                   domain's latest register has its own clock branch taken
                   to slower thresholds while 10 ps of hold stays at its
                   inputs, and a register clock pin over 60 ps of slew at
                   SS gets a buffer halfway along its leaf wire, the
                   registers left on that leaf another (r43).
================== ==========================================================

1.2 Figures against release 2.0
-------------------------------

The following table gives run r43's figures against release 2.0's (r39).
Sign-off figures are worst over both modes and the SS, TT and FF corners.

=============================== ============================= =============================
Figure                          Release 2.0 (r39)             Release 2.1 (r43)
=============================== ============================= =============================
Cells after synthesis           50,528                        50,710
Cells placed, cell area         53,102, 7,225.5 um^2          53,235, 7,250.1 um^2
Utilization over the L          53.8%                         53.8%
Setup, worst                    +52.2 ps (func, SS, port      +49.5 ps (func, SS, port
                                ``obs_in_data[29]``)          ``obs_in_data[28]``)
Hold, worst                     +6.7 ps (shift, FF), +7.5 ps  +6.4 ps (shift, FF), +7.3 ps
                                (func, FF)                    (func, FF)
Insertion, skew, clk_core       266 ps, 23 ps                 267 ps, 24 ps
Insertion, skew, clk_half       361 ps, 30 ps                 372 ps, 44 ps
Insertion, skew, clk_qtr        385 ps, 60 ps                 406 ps, 70 ps
Clock slew at TT                36.4 ps                       32.4 ps
Static IR drop, VDD and VSS     2.27%, 1.54%                  2.27%, 1.54%
SLVT share                      8.4%                          7.9%
Routed wire                     613,565 um                    613,664 um
Workload power at TT            75.5 mW                       75.7 mW
Scan flops                      4,568                         4,571
=============================== ============================= =============================

The insertion and skew figures are the project's clock check at SS without
derates, in func. In release 2.1 the clock stage has slowed the branches of
three clk_qtr SRAMs and split one clk_half leaf (section 1.1).

1.3 Sign-off
------------

``make signoff RECORD=1`` on r43's build gave SIGNOFF PASS, and the release
run followed on the same build, with r43's views and ``runs/signoff.csv`` in
the checkout:

.. code-block:: text

   make signoff:  SIGNOFF PASS iqmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   --release:     PASS  rebuilt      10 of 10 items passed, 1 s
                  PASS  record       18 of 18 items passed, 0 s
                  SIGNOFF PASS iqmc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passes on the final layout: scan shift (16 chains, 4,571
flops), four-state, insertion delay and skew per domain in both modes, SLVT
share (7.9%), utilization over the L (53.8%), the notch, no register clock
pin on any of 185 branch nets, and the Liberty check (worst +1.97 ps at outputs, ``tx_out_data[28]`` at SS; inputs within 0.01 ps).
``make check-cases`` on r43's final database saw each of its 24 bad inputs
fail on its own finding (r44). Run r45 built the release again from an
empty folder at commit 161309a (record ``runs/r45_empty_folder.rst``): its
final DEF and every view equal r43's, and its GDS differs only in the dates
of its records. ``make signoff`` there gave SIGNOFF PASS (29 checks passed, the 16 recorded figures compared). ``signoff/pending`` holds no row. The views
in ``views/`` and ``runs/signoff.csv`` are r43's.

1.4 Not run or not checked
--------------------------

- From global route on, the databases of the empty-folder build r45 differ
  from r43's in their bytes while the DEF written from each is equal; the
  difference was not traced (r45).
- The second bench's reset runs measure the clk_qtr phase from the last
  rise of ``rst_core_n``, and ``test=ring_in_core_reset`` holds the ring
  reset at its minimum of 30 ns, 5 to 15 ns after the core reset falls
  (r44). The bad inputs in ``tests/cases/gating_bench`` are run by hand.
- Every item of section 2.3 stands. Those measured on release 2.0's layout
  were not measured again.


2 Release 2.0
=============

Release 2.0 recovers area and power in the estimator with the function at
every port unchanged. Its RTL was frozen at commit efbfb12 (run r25), its
outline is the 199.2 um by 278.88 um box of the second freeze, and its flow
closes the clock trees, tie nets, hold buffers and ECO route that its first
route (r30) missed. It is the block ``iqmc`` as built and signed off at
commit b7947b1 by one uninterrupted ``make signoff RECORD=1`` from an empty
build folder (run r39, record ``runs/r39_release_run.rst``), followed by
``signoff run signoff/iqmc.toml --release`` on the same build. Like release
1.2, it contains the RTL, the testbenches, the reference model and the bench
cases, the constraints of modes ``func`` and ``shift``, the flow, the
sign-off configuration and the specification's limits, the committed views
in ``views/`` (LEF, pin order, a max and a min Liberty model at SS, TT and
FF, SDC per mode) and the documents in ``doc/``. GDS, final netlist and SPEF
are built by ``make views``.

The flow is that of commit 1cf2428, which run r36 first built from an empty
folder (record ``runs/r36_release_build.rst``). r36's views, with the max
models' scan_out tables written again by the views stage of commit 376e700,
and its ``runs/signoff.csv`` were committed at f0bcb63, and b7947b1 adds
only documents to that. r39's final DEF equals r36's byte for byte, so its
views equal the committed ones and every figure below holds for both runs.

2.1 Figures against release 1.2
-------------------------------

The following table gives run r39's figures against release 1.2's (r22).
Sign-off figures are worst over both modes and the SS, TT and FF corners,
and the others come from the own checks on the same layout.

=============================== ============================= =============================
Figure                          Release 1.2 (r22)             Release 2.0 (r39)
=============================== ============================= =============================
Cells after synthesis           65,528                        50,528 (sign-off's count)
Cells placed, cell area         71,324, 9,106.5 um^2          53,102, 7,225.5 um^2
Outline                         208 x 291.2 um, 60,570 um^2   199.2 x 278.88 um, 55,553 um^2
Utilization over the L          53.2%                         53.8%
Setup, worst                    +24.4 ps (func, SS)           +52.2 ps (func, SS, port
                                                              ``obs_in_data[29]``)
Hold, worst                     +6.2 ps (shift, FF)           +6.7 ps (shift, FF), +7.5 ps
                                                              (func, FF)
Insertion, skew, clk_core       271 ps, 22 ps                 266 ps, 23 ps
Insertion, skew, clk_half       364 ps, 33 ps                 361 ps, 30 ps
Insertion, skew, clk_qtr        407 ps, 40 ps                 385 ps, 60 ps
Clock slew at TT                41.0 ps                       36.4 ps
Hold buffers                    4,004                         1,512
Static IR drop, VDD and VSS     1.81%, 1.79%                  2.27%, 1.54%
SLVT share                      12.4%                         8.4%
Routed wire                     718,031 um                    613,565 um
Workload power at TT            84.8 mW                       75.5 mW
Build time to the views         3 h 5 min                     2 h 36 min (2 h 18 min in r36)
=============================== ============================= =============================

The insertion figures are the project's clock check at SS without derates,
in func, and the worst of each domain. In shift mode clk_qtr reads 310 ps
and 60 ps. The clk_qtr skew includes its SRAMs, which are clocked 35 ps
before their registers for their 50 ps input hold (r35). The stages of both
builds ran at 8 threads, and one for the clock-tree stage.

Power by group, from ``scripts/power_split.py`` on the sign-off folders of
r22 and r36, whose layout r39 repeats, is given in the following table. The SRAM figures are estimates,
since the fakeram macros have no characterized power.

======================================== ============ ============
Group                                    1.2 (mW)     2.0 (mW)
======================================== ============ ============
SRAM allowance, 2.5 mW a macro           45.000       45.000
SRAM clock pins, capture (ungated)       12.090       12.090
SRAM clock pins, ten clk_qtr macros      7.558        0.008
SRAM leakage and other pins              2.348        2.347
Clock trees and dividers                 4.524        3.882
Registers                                4.613        4.430
Hold buffers                             0.289        0.070
Logic, filter                            3.930        3.962
Logic, channelizer                       2.944        2.517
Logic, correlator and its macro inputs   1.286        0.955
Other logic                              0.256        0.221
Total                                    84.838       75.482
======================================== ============ ============

The requirements' allowance of 2.5 mW while an SRAM is enabled comes to
3.9 mW on the workload (estimate, r31), against the 45.0 mW that sign-off
adds. The capture SRAMs keep their ungated clock.

2.2 Sign-off
------------

In run r39, ``make signoff RECORD=1`` ran ``signoff run signoff/iqmc.toml
--record`` on the final layout, and the release run followed on the same
build:

.. code-block:: text

   make signoff:  SIGNOFF PASS iqmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
                  N/A record  16 figures were written to runs/signoff.csv, not compared
   --release:     PASS  rebuilt      10 of 10 items passed, 0 s
                  PASS  record       18 of 18 items passed, 0 s
                  SIGNOFF PASS iqmc: 30 passed; not applicable: frozen, antenna, levels, faults

The recorded figures equal the committed ``runs/signoff.csv``. The RTL check
proved every compare point. Every own check passes on the final layout:
scan shift (16 chains, 4,568 flops), four-state, insertion delay and skew
per domain in both modes, SLVT share (8.4%), utilization over the L (53.8%),
the notch, no register clock pin on any of 188 branch nets, and the Liberty
check (worst +2.10 ps at outputs in both models, ``ring_out_data[0]`` at SS;
inputs within 0.01 ps). Every one of the 23 bad inputs of the own checks fails on its own finding
(``make check-cases`` on r39's build), the Liberty check's
``driver_table_output`` included: its 3.6 ps taken off the tables of
``ring_out_data[4]`` leaves that arc 3.6 ps early at SS on this layout. ``signoff/pending`` holds no row. Sign-off's
hold slack is +6.7 ps in shift and +7.5 ps in func at FF, and no endpoint of
either mode lies under 6 ps at SS, TT or FF.

2.3 Not run or not checked
--------------------------

- The earliest clk_qtr sinks, the SRAMs, came 16.6 ps (func) and 20.2 ps
  (shift) before the tree stage's estimate, against the 15 ps of agreement
  aimed at; every domain's insertion agreed within 13 ps (r36).
- The global route repairs hold with both corners in one mode, where the
  divided clocks read about 60 ps late at FF (r38).
- The max models have no func arc for ``scan_out[6]`` to ``scan_out[14]``,
  whose chains end on clk_half and clk_qtr (r38).
- Unregistered merge fields alone survive the second bench (r32). Control
  mutant 97 survives both benches and is proved equal to the RTL in func and
  in scan mode by the commits after the release (r40); at b7947b1 the proof
  covers func mode only.
- With ``test_mode`` at 1 and ``scan_en`` at 0, which the specification
  does not define as a mode, two valid pairs in a row fire the gearbox's
  held-word assertion (r40).
- The tie cells of spare groups keep their 26-pin nets within 6 um.
- The worst setup path, the port ``obs_in_data[29]``, carries two HB4xp67
  delay cells from the tree stage's hold repair, which leave it +81 ps of
  hold at FF (r39).

3 Contents of release 1.2
=========================

Release 1.2 is the block ``iqmc`` as built and signed off at commit 71333e4
by one uninterrupted ``make signoff RECORD=1`` from an empty build folder
(run r22, record ``runs/r22_clean_signoff.rst``). The flow is the respun
flow of commit b9c927e, and 71333e4 adds the views of its first build
(run r20, record ``runs/r20_release_build.rst``) and documents. Its RTL,
outline, floorplan, constraints and limits are those of release 1.1; its
layout is new. It contains:

- the RTL, frozen at commit 50ed830 and unchanged since,
- the testbench, the reference model and the bench cases,
- the constraints of modes ``func`` and ``shift`` (``constraints/``),
- the flow: ORFS synthesis settings and the project's Tcl stages (``flow/``),
- the sign-off configuration and the specification's limits (``signoff/``),
- the committed views (``views/``): LEF, pin order, a max and a min Liberty
  model at SS, TT and FF, and SDC of each mode,
- the views that ``make views`` builds and that are not committed: GDS,
  final netlist and SPEF at each corner,
- the design specification, interface specification, units document,
  integration notes and review table (``doc/``).

4 How it was built
==================

Commit 71333e4 was cloned into a new folder with no ``build/``, and ``make
signoff RECORD=1 THREADS=12`` ran once, uninterrupted, in 3 h 41 min (run
r22). It built every stage from synthesis to the views (3 h 5 min), each
stage at its own pinned thread count (8, and one for the clock-tree stage),
ran ``signoff run signoff/iqmc.toml --record``, the own checks on the final
layout and the worst-path report, and exited 0. ``signoff run
signoff/iqmc.toml --release`` followed on the same build. Beside its detailed routes,
nothing ran on the machine but two short one-thread database dumps and file
checksums.

The respun flow had first been built stage by stage in another clone (run
r20): three starts stopped on faults of the new stages, each mended before
the next, and the last ``make route views`` ran at b9c927e. The views were
committed from that build at 2dd0fbd. Run r22's final DEF, views and every
database but the global route's equal that build's byte for byte; the
global route's has every cell, place, orientation, connection and route
guide the same. Two earlier runs from an empty folder did not finish: one
was killed for memory in its detailed route, since the first build's
sign-off ran beside it, and one stopped with the session that ran it.

5 Figures against the targets
=============================

The following table gives the figures of run r22 against every target.
Sign-off figures are those of ``signoff run signoff/iqmc.toml`` in ``make
signoff`` at 71333e4, worst over both modes and the SS, TT and FF corners;
the others come from the project's own checks on the same layout.

=============================== ========================== ======================================= ==========
Target                          Required                   r22                                     Met
=============================== ========================== ======================================= ==========
TX throughput                   1.0 sample per cycle       1.0 (bench ``test=workload``)           yes
TX in to TX out latency         at most 8 cycles           6                                       yes
Size                            about 50,000 cells,        65,528 cells after synthesis, 71,324    see note
                                18 SRAMs                   placed with 648 spares, 18 SRAMs
Outline                         at most 60,570 um^2        208 x 291.2 um, 60,570 um^2             yes
Setup, every clock, mode and    slack of at least 0        +24.4 ps (clk_core, func, SS, the       yes
corner                                                     filter's tap sum)
Hold, every mode and corner     slack of at least 0        +6.2 ps (shift, FF); +9.4 ps in func    yes
                                                           (FF); no endpoint under 6 ps
Utilization over the L          53% at RTL freeze          53.2%                                   yes
Insertion delay, clk_core       at most 350 ps             271 ps (func), 273 ps (shift), see      yes
                                                           the note below the table
Insertion delay, divided clocks at most 420 ps             407 ps (qtr, func)                      yes
Skew within each domain         at most 80 ps              40 ps (qtr)                             yes
Clock slew at TT                at most 60 ps              41.0 ps                                 yes
Signal slew at SS               at most 0.32 ns            no pin over                             yes
Static IR drop                  at most 3% per rail        1.81% VDD, 1.79% VSS                    yes
Power, workload at TT           none given                 84.8 mW, 67.0 mW of it SRAMs            n/a
DRC, routing, LVS               clean                      clean (stock-block DRC classes not      yes
                                                           judged), 0 router markers
Final netlist against the RTL   proved                     every compare point proved              yes
SLVT share                      at most 28% of cells       12.4%                                   yes
Mutants caught                  26 of 30, 14 of 20 control 29 of 30, 18 of 20                      yes
Line and branch coverage        90%                        99.8%, 99.2%                            yes
Scan                            16 chains, no domain mixed 16 chains, 4,604 flops, flushed         yes
Four-state run                  no unknown control output  none unknown                            yes
Notch                           no cell, wire or strap     none                                    yes
Liberty models against block    within 3 ps                1.77 ps (``ring_out_valid``, SS, max    yes
                                                           and min models)
=============================== ========================== ======================================= ==========

The clock-tree figures above were measured again on the same final layout
after run r30 corrected the clock-tree check, which had read the extraction
without wire loads and had given 218, 302 and 338 ps of insertion and 50 ps
of qtr skew. Every figure stays within its limit.

The block is about 30% over its planned size of about 50,000 cells at the
smallest allowed NUM_TAPS (r01); the requirement gives the size as an
estimate, and sign-off's size check passes.

6 Sign-off
==========

In run r22, ``make signoff RECORD=1`` ran ``signoff run signoff/iqmc.toml
--record`` on the final layout, and the release run followed on the same
build:

.. code-block:: text

   make signoff:  SIGNOFF PASS iqmc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
                  N/A record  16 figures were written to runs/signoff.csv, not compared
   --release:     PASS  record       18 of 18 items passed, 0 s
                  SIGNOFF PASS iqmc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release run compared the 16 figures that the first run wrote to
``runs/signoff.csv`` and left no check out. The RTL check proved every
compare point (4,655 of 4,655 registers, 2,582 of 2,582 macro inputs). Every
own check passes on the final layout: scan shift (16 chains, 4,604 flops),
four-state, insertion delay and skew per domain, SLVT share (12.4%),
utilization over the L (53.2%), the notch, no register clock pin on a branch
net, and the Liberty check (worst +1.77 ps at outputs in both models,
``ring_out_valid`` at SS; inputs within 0.01 ps). Every bad input of the own
checks but one fails on its own finding (``make check-cases``): the Liberty
check's ``driver_table_output``, which takes 3.6 ps off the tables of
``ring_out_data[4]``, leaves that arc 2.2 ps early at SS on this layout,
inside the 3 ps margin, and passes. ``signoff/pending`` holds no row.
Sign-off's hold slack is +6.2 ps in shift and +9.4 ps in func at FF, and no
endpoint of either mode lies under 6 ps at SS, TT or FF.

7 Changes against release 1.1
=============================

- Hold is repaired one corner and mode a session after the clock tree
  (func at FF and SS, then shift at FF and SS) and before the ECO (func at FF
  and SS), and last in the global route's session. With both corners loaded
  a divided clock takes the slow latency up to its divider at FF as well.
- The threshold ECO takes every shift endpoint below 6 ps at FF, with its
  limit in ps, and a second session does the same under func.
- The clock-tree stage moves a register that sink clustering leaves on a
  branch net to the nearest leaf, fails if one remains, and runs on one
  thread so that its placement repeats. The post-route stage
  ``13_clock_sinks`` is gone. The own check ``clock_branches`` repeats the
  search on the final layout.
- Synthesis keeps the RTL's registers (``-nordff``), so the final netlist
  has no registers that the RTL lacks, and the RTL check proves every
  compare point. The ``[[retimed]]`` entry is gone.
- Each corner has a min Liberty model beside the max model, with the block's
  earliest clock-to-output arrival, for the parent's hold checks. The
  integration notes' 9 ps hold allowance at FF is withdrawn. The Liberty check
  compares both models with the block and has a bad input of each kind.
- The synthesis stamp names no path of the checkout, so a clone in another
  folder rebuilds the same databases.

8 Release 1.1
=============

Release 1.1 is the current release. Release 1.0, which it replaces, is
described in section 9.

Release 1.1 is the block ``iqmc`` as built from an empty build folder at
commit 6b2925b and signed off at commit 53db3cb (run r17, record
``runs/r17_clean_signoff.rst``). Its layout is the layout of release 1.0:
the final DEF and the final netlist equal r16's byte for byte. Run r18
built it again from an empty build folder at commit f60f78c, in one
uninterrupted ``make signoff``, and signed it off with the same layout,
views and figures (record ``runs/r18_uninterrupted_signoff.rst``). It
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

Against release 1.0, the Liberty models' clock-to-output tables changed
(section 6); LEF, pin order, SDC, GDS, netlist and SPEF are those of the
same layout.

How it was built
----------------

Commit 6b2925b was cloned into a new folder with an empty ``build/``, and
built by the following steps, in the same folder, at 8 threads a stage:

#. ``make signoff RECORD=1`` at 6b2925b built every stage from synthesis to
   the views in 2 h 38 min. Its sign-off failed one check, ``rebuilt``: the
   two committed SDC files held the same lines as the built ones, with the
   SRAM derates in another order. The run was stopped there.
#. The view stage's sort of those lines was fixed (commit 53db3cb), and the
   folder was brought to that commit. ``make signoff RECORD=1`` rebuilt only
   the views, since no layout stage's input had changed, ran ``signoff run
   signoff/iqmc.toml``, the own checks on the final layout (``make
   final-checks``) and the worst-path report, and exited 0.
#. ``signoff run signoff/iqmc.toml --release`` ran on the same build with
   its own output folder.

So r17's sign-off was not one uninterrupted ``make signoff`` from an empty
folder. Run r18 was: commit f60f78c, which changes no flow, constraint or
view file against 53db3cb, was cloned into a new folder with an empty
``build/``, and ``make signoff RECORD=1`` built every stage and the views,
ran sign-off, the own checks and the worst-path report, and exited 0 in
3 h 23 min. ``signoff run signoff/iqmc.toml --release`` followed on the
same build. The final DEF and netlist equal r16's and r17's byte for byte,
the built views equal the committed ones, and ``runs/signoff.csv`` did not
change.

Figures against the targets
---------------------------

The following table gives the figures of run r17 against every target;
run r18 gave the same figures. Sign-off figures are those of ``signoff run
signoff/iqmc.toml`` at 53db3cb,
worst over both modes and the SS, TT and FF corners; the others come from the
project's own checks on the same layout.

=============================== ========================== ======================================= ==========
Target                          Required                   r17                                     Met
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
Liberty models against block    within 3 ps                1.09 ps (``ring_out_data[0]``, SS)      yes
=============================== ========================== ======================================= ==========

The clock-tree figures of this table came from the clock-tree check before
run r30 corrected it, so they lack the wire loads, and release 1.1's layout
was not measured again.

The block is about 30% over its planned size of about 50,000 cells at the
smallest allowed NUM_TAPS (r01); the requirement gives the size as an
estimate, and sign-off's size check passes.

Sign-off
--------

``make signoff RECORD=1`` at 53db3cb gave SIGNOFF PASS and exited 0:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   SIGNOFF PASS iqmc: 28 passed; not applicable: lock, frozen, antenna, levels,
   faults, record

``signoff run signoff/iqmc.toml --release`` on the same build and commit,
with its own output folder, gave SIGNOFF PASS and compared the recorded
figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqmc: 29 passed; not applicable: lock, frozen, antenna, levels,
   faults

Run r18's ``make signoff RECORD=1`` at f60f78c, from an empty folder, and
its release run on the same build gave the same results: SIGNOFF PASS with
28 checks passed, and SIGNOFF PASS with 29 and the 18 recorded figures
compared.

Lock is not applicable in the release clone; ``signoff run
signoff/iqmc.toml --only lock`` passed in the project's own checkout. Every
reason for a check that is not applicable is printed by sign-off: the
configuration freezes nothing, the kit has no antenna rules, no macro is a
hardened block, and no fault is listed.

Every own check passes on the final layout: scan shift, four-state,
insertion delay and skew per domain, SLVT share, utilization over the L, the
notch, and the Liberty check (worst +1.09 ps at outputs, ``ring_out_data[0]``
at SS; inputs within 0.01 ps). ``signoff/pending`` and ``tb/pending`` hold no
row. The worst hold slack is +0.07 ps, in shift mode at FF, on
``u_gearbox.pack_addr[3]`` to ``u_capture.write_addr[3]``.

Changes against release 1.0
---------------------------

- Liberty models: the clock-to-output tables (delay and transition, rise and
  fall) of every ``tx_out_*`` and ``ring_out_*`` port are the block's own
  arrival and slew at the port, timed at each load of the table's axis
  (``flow/views_corner.tcl``). Release 1.0's tables came from
  ``write_timing_model``, which builds them from the output driver's own
  table and leaves out the wire from the driver to the pin; its SS arc of
  ``ring_out_data[4]`` read 312.1 ps at 5.76 fF against the block's
  315.6 ps. The integration notes' advice of release 1.0, to add 4 ps to the
  ring outputs' arcs, is withdrawn.
- The Liberty check reads the tables at the SDC's 5 fF, between two points
  of the axis, and has a third bad input, a table 3.6 ps early, which fails
  it.
- The view stage sorts the SRAM derates of the SDC files, as it was meant
  to, so that a rebuild from empty equals the committed files.
- ``signoff/pending`` holds no row.

9 Release 1.0
=============

Release 1.0 was the r16 layout with the views and notes of commit 7916612
(record ``runs/r16_release_build.rst``). It was not built by one
uninterrupted ``make signoff``: the stage ``13_clock_sinks`` was added after
a first sign-off had failed on one clock pin's slew, and the views were
committed twice, all in the same folder. Sign-off gave SIGNOFF PASS (28
checks) and the release run SIGNOFF PASS (29), but the project's Liberty
check failed by 0.58 ps on the clock-to-output arc above, and ``make
signoff`` exited 1. Release 1.1 replaces it; its layout is the same.

10 Not run or not checked
=========================

The following were not run or not checked for release 1.2, or were run
with a limit that the sign-off states:

- One uninterrupted ``make signoff RECORD=1`` from an empty folder did not
  complete (section 4), so ``runs/signoff.csv`` was not renewed and
  ``signoff run --release`` was not run on this layout.
- The lock comparison is not applicable in a clone, which has no locked
  files beside it. ``signoff run signoff/iqmc.toml --only lock`` passed in
  the project's own checkout at eae9384.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The kit has no antenna rules, so the
  antenna check is not applicable.
- The DRC deck ran on part of the die's windows, and markers in the rules
  that stock blocks break too are not judged.
- The fakeram SRAMs have no layout, no characterized power and only typical
  timing views. Power, IR drop and every path to or from an SRAM are
  estimates (integration notes, section 8).
- The RTL check compares with ``scan_en`` and ``test_mode`` at 0 and leaves
  the scan outputs out.
- A capture cycle in test mode (``scan_en`` at 0 with ``test_mode`` at 1)
  is not timed, since only modes ``func`` and ``shift`` are constrained.
- Orientations other than R0 and parent routing over the block were not
  checked.
- The global route repairs hold with both corners loaded, since a session of
  its own at one corner could not route its buffers (``GRT-0116``); it put in
  1,063 of the layout's 4,004 hold buffers.
- Two stages print a timing figure that a new session on their saved
  database does not reproduce: ``9_cts`` (clk_core hold -61.4 ps against
  -64.6 ps, on a port path whose input budget takes its reference register
  when the constraints are read, which the stage does before its last
  repair) and ``12_hold_fast`` (10.0 ps against 9.0 ps, since the new nets
  keep the resizer's estimates until the extraction is read again). Sign-off
  times the final layout itself.
- The max models' func-mode arcs of ``scan_out[0]`` to ``scan_out[5]`` and
  ``scan_out[15]`` leave out the clock insertion (integration notes,
  section 10); they must not be used to time ``scan_out``.
- The Liberty check's bad input ``driver_table_output`` passes on this
  layout (section 6), so ``make check-cases`` fails.
- Mutant survivors 20, 94 and 100 of the default draw and 3, 8, 99 and 105
  of the second draw are not caught at the ports in a zero-delay
  simulation.
- The block is about 30% over its planned size at the smallest allowed
  NUM_TAPS (r01).
