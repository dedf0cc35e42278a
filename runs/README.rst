.. ============================================================================
.. README.rst    Table of runs of Nausori-IQMC
.. ============================================================================

====
Runs
====

Each run that decided something has a short record in this folder. The
following table lists the runs, with their stage and main figures. Setup WNS
and TNS are at the slow corner for clk_core, with ideal clocks and placement
parasitics unless a record says otherwise. The r08 and later figures are sign-off's,
with extracted parasitics, worst over both modes and all corners; r13 and r14
did not reach sign-off, and their figures are the flow's. Figures resting on the SRAMs'
typical-only timing views are estimates.

=== =========================== ============== ======== ======== ==== ======== === ======================
Run What                        Stage reached  WNS (ps) TNS (ps) Hold Overflow DRC Cells
=== =========================== ============== ======== ======== ==== ======== === ======================
r01 first synthesis, NUM_TAPS   synthesis      n/a      n/a      n/a  n/a      n/a 65,439 + 18 SRAM
r02 bench, mutants, coverage    RTL simulation n/a      n/a      n/a  n/a      n/a n/a
r03 first placement             detailed place -191.4   -1,176.8 n/a  n/a      n/a see r03
r04 final adder over two stages detailed place +27.2    0        n/a  n/a      n/a 64,887 + 18 SRAM
r05 clock trees, global route   global route   +6.7     0        +8.5 0        n/a 70,581 + 18 SRAM
r06 first detailed route        stopped in DRT n/a      n/a      n/a  0        40  70,581 + 18 SRAM
r07 freeze, outline, clock root global route   +5.2     0        +9.1 0        n/a 69,109 + 18 SRAM
r08 route, sign-off, ECO trial  sign-off       +18.9    0        -97  0        0   68,942 + 18 SRAM
r09 repairs ahead of the route  sign-off       +4.6     0        -10  0        0   69,928 + 18 SRAM
r10 ECO, routed again in full   sign-off       +10.5    0        -5.8 0        0   70,381 + 18 SRAM
r11 threshold swaps, no wire    sign-off, part n/a      n/a      -2.8 0        0   70,381 + 18 SRAM
r12 whole flow, empty folder    sign-off       +9.6     0        +0.9 0        0   70,417 + 18 SRAM
r13 ECO rerouting its nets      ECO on r12     +7.6     0        -3.3 0        0   70,417 + 18 SRAM
r14 hold one corner a session   global route   +1.0     0        +8.2 0        n/a see r14
r15 whole flow, for closure     sign-off       +22.0    0        +0.7 0        0   70,572 + 18 SRAM
r16 whole flow, for release     sign-off       +12.7    0        +0.1 0        0   70,600 + 18 SRAM
r17 make signoff, empty folder  sign-off       +12.7    0        +0.1 0        0   70,600 + 18 SRAM
r18 one make signoff, empty     sign-off       +12.7    0        +0.1 0        0   70,600 + 18 SRAM
r19 shift hold target, trial    sign-off       +12.7    0        +5.7 0        0   70,600 + 18 SRAM
r20 flow respin, release 1.2    sign-off       +24.4    0        +6.2 0        0   71,324 + 18 SRAM
r22 make signoff, release 1.2   sign-off       +24.4    0        +6.2 0        0   71,324 + 18 SRAM
r23 cells per register group    synthesis      n/a      n/a      n/a  n/a      n/a 68,739 hierarchical
r24 power split, release 1.2    r22 sign-off   n/a      n/a      n/a  n/a      n/a 71,324 + 18 SRAM
r25 release 2.0 RTL freeze      synthesis      n/a      n/a      n/a  n/a      n/a 50,546 + 18 SRAM
r26 release 2.0 placement       detailed place +102.5   0        n/a  0        n/a 53,315 + 18 SRAM
r27 channel pin-edge keep-outs  global route   +119.1   0        n/a  0        n/a 53,463 + 18 SRAM
r28 synthesis on one thread     synthesis      n/a      n/a      n/a  n/a      n/a 50,546 + 18 SRAM
r29 clock gate monitors         RTL simulation n/a      n/a      n/a  n/a      n/a n/a
r30 first route of release 2.0  sign-off       +79.3    0        +4.6 0        0   57,170 + 18 SRAM
r31 power split, release 2.0    r30 sign-off   n/a      n/a      n/a  n/a      n/a 57,170 + 18 SRAM
r32 second bench survivors      RTL simulation n/a      n/a      n/a  n/a      n/a n/a
r33 hold and slew buffer tables r30 databases  n/a      n/a      n/a  n/a      n/a see r30
r34 ECO route, pins not reached cut-down route n/a      n/a      n/a  n/a      n/a see r34
r35 clock-tree estimate, trees  clock tree     +86.5    0        n/a  n/a      n/a 50,734 + 18 SRAM
r36 release 2.0, empty folder   sign-off       +52.2    0        +6.7 0        0   53,102 + 18 SRAM
r37 accumulators by live macros scan stitching +127.9   0        n/a  n/a      n/a 53,523 + 18 SRAM
r38 flow items open since 1.2   r30 databases  n/a      n/a      n/a  n/a      n/a see r30
r39 release run of release 2.0  sign-off       +52.2    0        +6.7 0        0   53,102 + 18 SRAM
r40 gearbox proof in both modes RTL proof      n/a      n/a      n/a  n/a      n/a n/a
r41 basis writes, core reset    RTL simulation n/a      n/a      n/a  n/a      n/a n/a
r42 release build of 2.1        sign-off       +49.4    0        +6.3 0        0   53,233 + 18 SRAM
r43 clock stage, release 2.1    sign-off       +49.5    0        +6.4 0        0   53,235 + 18 SRAM
r44 reset runs, second bench    RTL simulation n/a      n/a      n/a  n/a      n/a n/a
r45 release 2.1, empty folder   sign-off       +49.5    0        +6.4 0        0   53,235 + 18 SRAM
=== =========================== ============== ======== ======== ==== ======== === ======================
