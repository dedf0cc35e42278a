.. ============================================================================
.. specification.rst    Nausori-IQMC design specification
.. ============================================================================

=================================
Nausori-IQMC design specification
=================================

1 Design
========

Nausori-IQMC is the transmit IQ-imbalance corrector of one transmit chain of a
multiband base-station radio, placed between crest-factor reduction and
predistortion. The radio has four transmit chains, each with one corrector.
The block carries up to four carriers in two bands. Where two carriers mirror
about the LO, each one's image lands on the other.

The correction filter adds a complex FIR of the conjugated signal, plus a DC
term, to a 16-bit I/Q stream at one sample per clk_core cycle, and never
stalls. The estimator captures 1,024 samples of the transmit reference and of
the feedback observation, mixes each carrier to DC, correlates the two streams
over 64 lags and projects the image response onto new taps. The taps are
loaded on one clk_core edge, the loop settles, and the next estimate starts.

The block is implemented flat as one level, ``iqmc``, in ASAP7 with its main
clock at 1.125 GHz. It holds about 50,000 cells and 18 SRAMs. The ports,
registers and arithmetic are specified in the interface specification, and the
unit partition in the units document.

2 Sizes
=======

The main sizes follow from the sample format and the estimate. The following
table derives them.

============================== ============ ======================================
Quantity                       Value        Derivation
============================== ============ ======================================
Filter latency                 6 cycles     input, 3 arithmetic stages, transport,
                                            output; 8 allowed
Filter multipliers             4 x NUM_TAPS 16 x 16, conjugate complex products
Capture words per stream       512          2 samples per clk_half word
Capture time                   0.91 us      1,024 clk_core cycles, no gap
Decimated samples per pass     128 - L      (1024 - 8L) / 8
Pass time, lag L               1.78 us x    (1024 - 8L) clk_half cycles
                               (1 - L/128)
Passes per capture, 4 carriers 256          4 pass carriers x 64 lags
Capture and passes, 64 lags    351 us       256 passes, 772 samples on average
Largest pass sum               2^38         128 x 2 x 2^15 x 2^15
Stored scale                   2^-12        sum of 16 captures below 2^30
Accumulator width              40 bits      2^38 with sign and one guard bit
Response scale                 1/(128 - L)  RECIP(L) = 2^23 / (128 - L)
============================== ============ ======================================

3 Clocks
========

3.1 Clock plan
--------------

The clock names below are the SDC names. Uncertainty is 3% of each period for
setup and 8 ps for hold.

======== ======================= ========= ========== ====================
Clock    Source                  Period    Setup unc. Reaches
======== ======================= ========= ========== ====================
clk_core port                    0.8889 ns 27 ps      filter, tap load,
                                                      gearbox, dividers
clk_half divide-by-2 of clk_core 1.7778 ns 53 ps      capture, channelizer
clk_qtr  divide-by-4 of clk_core 3.5556 ns 107 ps     correlator, merge,
                                                      sequencer, registers
clk_ring port, asynchronous      10 ns     300 ps     ring node
scan_clk port, shift mode only   10 ns     300 ps     every scanned flop
======== ======================= ========= ========== ====================

The dividers are two flops in iqmc_clkgen, clocked by clk_core ahead of the
core tree. They are clock sources only. The core logic takes the clk_half
phase from a register on the core tree, reset with the dividers. Each tree
root passes through a clock mux that selects scan_clk in test mode, and the
generated clocks are defined on the mux outputs.

3.2 Crossings
-------------

Every path among clk_core, clk_half and clk_qtr is timed. The following table
gives the treatment of each crossing.

============ ========================== ======================================
From, to     Signals                    Treatment
============ ========================== ======================================
core to half gearbox word and address   loaded only on the clk_core edge after
                                        a clk_half edge; setup at one clk_core
                                        period, hold relaxed by one clk_core
                                        cycle; assertion of the load phase
half to qtr  decimated samples, toggle  data and toggle change on one clk_half
                                        edge and are held for 8 clk_half
                                        cycles; timed as single-cycle paths
qtr to half  pass control               held during a pass; single-cycle
qtr to core  shadow taps and DC term    enable-qualified by the tap load;
                                        setup multicycle 4, hold 3; assertion
                                        that the shadow is stable
qtr to core, load request, acknowledge, single bits or held levels;
core to qtr  capture arm and status     single-cycle
ring and qtr address, data, toggles     two-flop synchronizer on each toggle,
                                        data held until acknowledged;
                                        set_max_delay of 3.556 ns with
                                        set_false_path -hold
resets       rst_core_n, rst_ring_n     asynchronous assertion, synchronized
                                        release in each clock
============ ========================== ======================================

The decimated samples take no multicycle. A multicycle based on the strobe
spacing would cover how long the data stays after the strobe but not how long
it was stable before the clk_qtr edge that loads it.

3.3 Resets
----------

There are two reset domains. rst_core_n resets everything on clk_core,
clk_half and clk_qtr. rst_ring_n resets the ring node. Both ends of the
ring handshake are reset by either reset. Each reset is asserted
asynchronously at its synchronizers only, and every other flop takes a
synchronized reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset. The dividers are held while the core reset lasts and
restart from a known phase one clk_core cycle before the core logic leaves
reset. Every clk_half and clk_qtr flop then sees at least two clock edges with
its reset asserted, the first of them before any clk_core flop leaves reset,
so no stale request from a divided domain reaches the core logic. Holding the
dividers avoids a counter of reset cycles, which would itself start unknown
at power-up. Every clock gate of the estimator is forced open by its domain's
reset, so a gated group sees those edges too. The minimum lengths are derived in the
interface specification, section 7.3.

3.4 Modes
---------

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1, every tree carries scan_clk, the divider flops are held in reset and
every clock gate is open through its test enable.

4 Floorplan
===========

4.1 Outline
-----------

The outline is an L in a 1.4:1 bounding box of 199.2 um by 278.88 um
(55,553 um^2). The feedback receiver's decimator takes the northeast notch,
x 119.52 to 199.2 and y 139.44 to 278.88 (40% of the width by 50% of the
height), which carries no cell, wire or strap of this block. The L's area is
44,442 um^2.

The outline was derived at the release 2.0 RTL freeze from the placed cell
area. The trial placement of the freeze RTL on a provisional outline gave
1.14 times the synthesized cell area (5,979 um^2 synthesized, run r25), so
about 6,820 um^2 placed. With the macros' 16,311 um^2 this fills 52.5% of an
L whose core is 44,050 um^2, which leaves room for the growth of release 1.2
from placement to the routed layout (7.4% of the cell area, r22) within the
utilization check's 52% to 54%. The L's die is 1.0096 times its core, and a
1.4:1 box of 0.8 times that area is 199.3 um by 279.0 um, rounded down to
199.2 um wide.

The outline was checked against the macro sizes before the floorplan was
drawn, and the floorplan script fails if one of these does not hold.

================================ ======================= ================
Check                            Need (um)               Outline (um)
================================ ======================= ================
West column width, at the notch  live, channel, frozen,  119.52
                                 halo, basis table:
                                 33.25 + 18 + 33.25 + 2
                                 + 16.72 = 103.2
Column height for 4 pairs        4 x 46.8 + 3 x 6 =      278.3 - 44 =
above the south band             205.2                   234.3
Foot height for the capture      2 x 42 + 6 + 2 = 92     139.4 - 44 =
group                                                    95.4
Foot width for the capture group 4 x 8.36 + 2 x 10 + 2   79.7
                                 = 55.4
================================ ======================= ================

Release 1.2 had a box of 208 um by 291.2 um (60,570 um^2), sized from its
cell area after the clock trees and global route.

4.2 Regions
-----------

The regions follow the data flow, as the following table shows.

=========== =================== ===========================================
Region      Place (um)          Holds
=========== =================== ===========================================
South band  x 0-199, y 0-44     filter from the TX in pins (west) to the TX
                                out pins (east), tap control, clk_core root
                                and dividers at x 104, ring node
Foot        x 120-199, y 44-139 gearbox at the inside corner beside the
                                observation pins, 8 capture SRAMs as two
                                columns of two facing pairs flush with the
                                east edge and under the notch, channelizer
                                mixers
West column x 0-120, y 44-279   decimators at its foot, 4 correlation pairs
                                flush with the west edge and the top, each
                                live macro mirrored facing its frozen twin
                                across an 18 um channel, the correlator's
                                datapath in the channels, response and basis
                                tables against the notch, merge, sequencer,
                                registers
=========== =================== ===========================================

The gearbox (core to half) and the tap load (qtr to core) both cross the
inside corner of the L.

The table gives the plan. The placer is not fenced. The middle 8 um of each
channel between a live and a frozen macro carries no placement blockage, so
that the correlator's one read-modify-write datapath is placed there, beside
its live macros. A soft blockage 3 um wide beside each pin edge, outside the
2 um halo, keeps cells from the macros' pins, where the route otherwise
overflows (r26). The placement records (runs r26 and r27) give where each
unit lies and the length of the live macros' buses.

4.3 Pins
--------

The pins are placed by side from the project's pin order file, as the
following table shows.

================= =====================================================
Interface         Edge
================= =====================================================
TX in             west, y 4 to 36
TX out            east, y 4 to 36, below the notch
Observation in    the notch's south and west edges, within 40 um of the
                  inside corner
Ring in and out   south, west half
Clocks and resets south, clk_core at x 104
Test              south, east half
================= =====================================================

4.4 Power
---------

The grid uses M1 and M2 rails, M5 and M6 straps over the L, and M8 and M9
straps with the block's supply pins on M9. Each SRAM's M4 supply pins are
reached by M5 straps over it. The grid has one pitch over the whole L (M5 and
M6 at 5.4 um, M7 to M9 at 21.6 um). Static IR drop is at most 3% per rail,
with each SRAM taken at 2.5 mW while enabled.

The plan gave the filter band a tighter strap pitch, because it was expected
to draw the most current. The static IR map of run r12 shows that the band
does not set the drop. Its worst drop is 0.78% on VDD and 0.72% on VSS (r12;
0.76% in r15 and in r16), so denser straps over the band are not drawn.

Cell rows stop at least half a row short of the notch. pdngen ends each M5
strap a spacing short of the notch's obstruction, and a rail closer to the
notch than that gets no via to M5. In r15 the top row of the foot under the
notch had its VDD rail at y 145.53 um, 0.07 um below the notch, fed through 83
um of M2 from the long leg, and dropped 3.25%. From r16 on, that row is cut
back to the long leg. r16 reads 1.81% on VDD, at the supply pins of a capture
SRAM, and 1.79% on VSS.

5 Clock trees
=============

The targets at the slow corner are an insertion delay of at most 350 ps at
clk_core sinks and 420 ps at divided-clock sinks, and a skew of at most 80 ps
within each domain. The dividers, their output inverters, the four clock
muxes, a strong buffer after each mux, the scan clock's port buffer and every
clock gate are fixed beside the clk_core pin, so every tree starts at the
root. The core tree covers the south band, the core side of the gearbox and
tap control, and the divided trees cover the foot and the west column. The
capture SRAMs hang on a buffer of their own at the clk_half root, and each
clk_qtr SRAM on its own clock gate, which stands at the root with the other
gates. Each SRAM clock pin has a buffer beside it, and the tree builder
balances these trees against the register and gated trees of the domain.
The tree buffers are SLVT. The divider flops are left out of the clk_core
skew figure.

6 Test
======

Full scan with 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. No chain
mixes clock domains, and the chains are balanced within each domain. The
divider and synchronizer flops are not scanned, and no chain ends on a
synchronizer's first stage. ASAP7's scan flops have only QN, so each flop
inverts the chain. Scan flops are swapped in after floorplan and stitched by
location after global placement. SRAMs are not scanned.

7 Threshold voltages
====================

Synthesis maps to LVT, RVT and SLVT with LVT first, so the flops leave
synthesis as LVT, and repair may resize them later. The
clock tree buffers and the cells at the clock root are SLVT, which takes
about 15% off each tree level. Elsewhere SLVT is used only where a path needs
it. At most 28% of cells are SLVT.

8 Verification
==============

The reference model in ``model/`` follows the interface specification bit
for bit. The self-checking testbench in ``tb/`` is written from the
specification alone. Its workload run carries four carriers with one mirrored
pair and tap loads at one sample per clk_core cycle, and gives the activity
for power. Sign-off is ``signoff run signoff/iqmc.toml`` in modes ``func`` and
``shift`` at the SS and FF corners, with TT for power.
