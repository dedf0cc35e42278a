.. ============================================================================
.. integration.rst    Notes for chip integration of Nausori-IQMC
.. ============================================================================

=================
Integration notes
=================

1 Block
=======

Nausori-IQMC is the transmit IQ-imbalance corrector of one transmit chain,
placed between crest-factor reduction and predistortion. The radio holds four
of them, one in each chain. The block is one flat level, ``iqmc``, in ASAP7
with 18 fakeram SRAMs, and runs at 1.125 GHz on clk_core. The four correctors
share one register ring, daisy-chained through ``ring_in`` and ``ring_out``,
and each is addressed by its HOP count from the ring master.

These notes describe release 2.1, and every figure in them names the run
that produced it. Release 2.1 is signed off: its layout was built by run r42
from the RTL of commit f912642 and finished by the flow's clock stage on the
routed database in run r43 (commit b89c36c), and the views committed in
``views/`` are r43's. Release 2.0, signed off at commit b7947b1 by run r39
(whose final DEF equals r36's), has the same outline, pins, grid and
constraints. The figures below that name r36 or r39 are of release 2.0's
layout and were not measured again on r43's. The SRAM power split is that
of run r30, the first route of release 2.0, as run r31 gives it.

2 Outline and placement
=======================

The outline is an L in a bounding box of 199.2 um by 278.88 um, with its
origin at the southwest corner. The following table gives its dimensions,
which the LEF of r36 repeats.

==================== ==========================================================
Item                 Value
==================== ==========================================================
Bounding box         x 0 to 199.2 um, y 0 to 278.88 um (LEF ``SIZE 199.2 BY
                     278.88``)
Notch                x 119.52 to 199.2 um, y 139.44 to 278.88 um
Area of the L        44,442 um^2
Orientation          R0 (DEF ``N``), as the views describe it
Supply and signals   signals on M1 to M7, supply grid on M1 to M9
==================== ==========================================================

Release 1.2 had a box of 208 um by 291.2 um. The notch belongs to the
feedback receiver's decimator and holds no cell, wire or strap of this block
(r36, notch check on the final layout). The decimator can use every layer
there. The LEF abstract gives the full
rectangle as its size and obstructs M1 to M9 over the L only, with a gap of
one spacing around each pin, so the parent's router can use the notch on
every layer. The kit's technology LEF has no overlap layer, so the L is
described by the obstructions alone. A placer takes a macro's whole
rectangle as occupied, so the parent must open the notch to its own placer
(for example with a placement region for the decimator). Any
orientation other than R0 moves the notch and the pin edges with it and was
not checked.

3 Pins
======

Every signal pin is 0.4 um long and centred on a routing track of its layer.
The following table lists the pins by edge, from ``flow/iqmc.pins``. The
exact centres of the built layout are in the pin order file of the views.

============== ========== ===== ==================== ===========================
Edge           Fixed at   Layer Pins                 Position along the edge (um)
============== ========== ===== ==================== ===========================
West           x 0        M4    tx_in_valid          y 4.0
West           x 0        M4    tx_in_data[31:0]     y 5.0 (bit 31) to 36.0
East           x 199.2    M4    tx_out_valid         y 4.0
East           x 199.2    M4    tx_out_data[31:0]    y 5.0 (bit 31) to 36.0
Notch south    y 139.44   M5    obs_in_valid         x 121.52
Notch south    y 139.44   M5    obs_in_data[0:15]    x 122.52 (bit 0) to 157.52
Notch west     x 119.52   M4    obs_in_data[16:31]   y 141.44 (bit 16) to 176.44
South          y 0        M5    ring_in_valid        x 20.0
South          y 0        M5    ring_in_data[7:0]    x 21.0 (bit 7) to 35.0
South          y 0        M5    ring_out_valid       x 40.0
South          y 0        M5    ring_out_data[7:0]   x 41.0 (bit 7) to 55.0
South          y 0        M5    rst_ring_n, clk_ring x 62.0, 66.0
South          y 0        M5    rst_core_n, clk_core x 100.0, 104.0
South          y 0        M5    scan_clk             x 108.0
South          y 0        M5    test_mode, scan_en   x 112.0, 114.0
South          y 0        M5    scan_in[0:15]        x 120.0 (bit 0) to 150.0
South          y 0        M5    scan_out[0:15]       x 155.0 (bit 0) to 185.0
============== ========== ===== ==================== ===========================

The north edge and the notch's east and north sides carry no pin. In the r36
pin order file the built centres lie within 0.023 um of these positions,
after the snap to the track grid, and no pin was moved clear of a supply
strap. The file lists the 156 signal pins with the edges of the table above
(``notch_south`` and ``notch_west`` for the notch), and the views stage
stops if a LEF pin lies on another edge or more than two tracks from its
place in the table.

4 Clocks
========

4.1 Clock ports
---------------

The block has three clock ports. clk_half and clk_qtr are divided from
clk_core on the block and are never seen at the boundary, since no port is on
a divided clock. The following table lists the clock ports.

======== ========== ========= ===============================================
Port     Frequency  Mode      Reaches
======== ========== ========= ===============================================
clk_core 1.125 GHz  func      filter, tap control, gearbox, the two dividers
clk_ring 100 MHz    func      ring node, asynchronous to every other clock
scan_clk 100 MHz    shift     every tree, through the clock muxes
======== ========== ========= ===============================================

clk_core and scan_clk have a buffer at their pins. clk_core's is a BUFx12
that drives the two dividers and the core clock mux, all fixed beside the
pin at x 104. clk_ring has no buffer and drives the ring clock mux, which
is fixed beside its pin at x 66. Below that mux a chain of seven BUFx12
delays the ring tree until its delay from the mux is within 20 ps of
clk_qtr's (r35). In shift mode every tree carries scan_clk, and the chain
keeps the ring node level with the clk_qtr registers that exchange paths
with it.

4.2 Insertion delay
-------------------

The parent must allow for the block's insertion delay when it balances its
own tree at these pins. The following table gives the delay from each clock
port to the register and SRAM clock pins of each domain, measured by the
project's clock check on r36's final layout at SS without derates, with
extracted parasitics.

======== ====== ============ =============== ===========
Port     Mode   Domain       Insertion (ps)  Limit (ps)
======== ====== ============ =============== ===========
clk_core func   core         243.0 to 266.5  350
clk_core func   half         331.4 to 361.1  420
clk_core func   qtr          325.4 to 385.4  420
clk_ring func   ring         263.8 to 270.6  none
scan_clk shift  core         243.8 to 267.3  none
scan_clk shift  half         253.9 to 283.6  none
scan_clk shift  qtr          250.0 to 310.0  none
scan_clk shift  ring         293.3 to 300.2  none
======== ====== ============ =============== ===========

The divider flops are left out of the core figure. The earliest clk_qtr
sinks are SRAM clock pins, which the tree stage clocks up to 35 ps ahead of
the mean arrival at their registers to ease the hold of their write ports
(r35, r36). These pins set the skew within clk_qtr, 60.0 ps in both modes,
which is below the limit of 80 ps. The ring tree's delay chain puts clk_ring's
insertion at about 264 to 271 ps, where release 1.2 had 137 to 142 ps (r22).

The Liberty models carry the clock tree path of each functional clock port
as the parent's timer will see it. The following table gives those arcs from
the r36 models (rise, then fall).

======== ======================== ========================
Port     SS model, min to max     FF model, min to max
======== ======================== ========================
clk_core 17.7 to 260.4 ps,        12.0 to 176.0 ps,
         20.0 to 287.7 ps         11.7 to 182.9 ps
clk_ring 252.8 to 267.3 ps,       169.0 to 179.3 ps,
         282.1 to 302.0 ps        173.6 to 187.3 ps
======== ======================== ========================

4.3 Port budgets
----------------

A port budget is the share of the clock period that lies outside the block.
It counts from the mean clock arrival at the block's own registers, so the
written constraints name the register nearest that arrival as reference pin.
The following table gives the budgets at the slow corner.

=================== ======== ============== ============
Ports               Clock    Maximum        Minimum
=================== ======== ============== ============
tx_in_*             clk_core 355 ps in      0
obs_in_*            clk_core 445 ps in      0
tx_out_*            clk_core 400 ps out     0
ring_in_*           clk_ring 4.0 ns in      0
ring_out_*          clk_ring 4.0 ns out     0
scan_in*, scan_out* scan_clk 4.0 ns         0, shift mode only
=================== ======== ============== ============

Sign-off takes every input as driven by BUFx2_ASAP7_75t_R, the clock ports by
BUFx4_ASAP7_75t_R, and every output as loaded with 5 fF. Every port that
switches, apart from clk_ring, has a buffer between its pin and the logic.
The r36 sign-off meets these budgets with a worst setup slack of +52.2 ps
(clk_core, func, SS, from ``obs_in_data[29]`` into the gearbox) and a worst
hold slack of +6.7 ps (shift, FF). The port registers of clk_core lie within
9.5 ps of their mean arrival at SS (r36).

5 Resets
========

Both resets are active low and asynchronous. Each is asserted
asynchronously at its synchronizers and released synchronously inside the
block, so the parent need not time them against a clock. Every clock must run
while a reset is asserted. The following table gives the minimum lengths from
the interface specification, section 7.3.

========== ============================ ===================================
Reset      Minimum length               Resets
========== ============================ ===================================
rst_core_n 36 clk_core cycles (32 ns)   filter, estimator, registers, taps,
                                        core end of the ring handshake
rst_ring_n 3 clk_ring cycles (30 ns     ring node, both ends of the ring
           at 100 MHz)                  handshake
========== ============================ ===================================

The two resets are independent. They can be asserted alone or together and
released in either order, since either one resets both ends of the ring
handshake. A core reset alone leaves the ring node running, and a ring reset
alone leaves the transmit path and the estimator running. At power-up both
resets must be held for their minimum lengths with the clocks running.

After ``rst_core_n`` rises, the block takes samples on ``tx_in`` and
``obs_in`` from the fourth clk_core edge after the first edge that sees the
reset released, and ring requests are answered with ERR_RESET for up to 60 ns.
After ``rst_ring_n`` rises, ring frames are accepted from the third clk_ring
edge after the first edge that sees it released. The SRAMs keep their contents
through either reset.

6 Test
======

The block has full scan with 16 chains. The following table gives the port
values in each mode.

===== ========= ======= ====================================================
Mode  test_mode scan_en Behaviour
===== ========= ======= ====================================================
func  0         0       functional clocks, scan outputs carry no function
shift 1         1       scan_clk on every tree, dividers held in reset, every
                        clock gate open, chains shift on rising scan_clk
===== ========= ======= ====================================================

``test_mode`` is static within a mode. Only these two modes are
constrained, so a capture cycle (``scan_en`` at 0 with ``test_mode`` at 1)
is not timed by the block's constraints. ASAP7's scan flops have only an
inverting output, so every flop inverts the chain. A chain of an odd number
of flops therefore delivers its input inverted at ``scan_out``. The divider
and synchronizer flops and the SRAMs are not scanned.

No chain mixes clock domains. The following table lists the chains of the
r36 build (scan stitch report), 4,568 flops in all, each shifted on scan_clk.

===== ====== ===== ===== ====== =====
Chain Domain Flops Chain Domain Flops
===== ====== ===== ===== ====== =====
0     core   300   8     half   316
1     core   301   9     qtr    285
2     core   300   10    qtr    286
3     core   301   11    qtr    285
4     core   300   12    qtr    286
5     core   301   13    qtr    285
6     half   315   14    qtr    286
7     half   315   15    ring   106
===== ====== ===== ===== ====== =====

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The project's scan-shift
simulation flushed all 16 chains on the r36 final netlist.

7 Power
=======

7.1 Supply pins and grid
------------------------

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide at a pitch
of 21.6 um, VSS at x 1.74 um plus a multiple of 21.6 um and VDD 2.0 um east of
each VSS strap. The six pairs over the west column run from y 0.53 to
278.11 um. Over the foot three pairs and a tenth VSS strap at x 196.14 um run
from y 0.53 to 138.44 um, so VDD has nine pin shapes and VSS ten (r36 LEF).
The parent's grid must land on these straps along their length. The
following table gives the block's grid, which is that of release 1.2.

===== ============ ========== =========================================
Layer Width (um)   Pitch (um) Use
===== ============ ========== =========================================
M1    0.018        0.54       rails under the cell rows
M2    0.018        0.54       rails over M1
M5    0.12         5.4        straps over the L, landing on the SRAMs'
                              M4 supply pins
M6    0.288        5.4        straps
M7    0.544        21.6       straps
M8    1.6          21.6       straps
M9    1.6          21.6       straps and supply pins
===== ============ ========== =========================================

The straps stop short of the notch. M8 and M9 carry only the grid over the
block. Parent routing over the block was not checked.

7.2 Static IR drop
------------------

The static IR drop limit of 3% per rail holds for the chip, so the block and
the parent share it. The block's own drop was analysed with ideal supplies at
its M9 pins (0.70 V at TT), the workload run's activity and each SRAM at its
power allowance (section 8). The following table gives the r36 figures,
from the sign-off's voltage map.

===== ============= ===================================================
Rail  Worst drop    Where
===== ============= ===================================================
VDD   2.27% (15.9   supply pins of the capture SRAM ``u_cap_ref_3`` in
      mV)           the foot, x 194.4 um, y 116.5 um
VDD   1.68% (11.8   worst standard cell, x 198.5 um, y 91.5 um, in the
      mV)           foot beside the capture SRAMs
VDD   1.16% (8.1    worst in the foot within 10 um below the notch
      mV)
VDD   0.90% (6.3    worst in the filter band (y below 44 um)
      mV)
VSS   1.54% (10.8   supply pins of the capture SRAM ``u_cap_obs_3``,
      mV)           x 165.7 um, y 116.1 um
VSS   1.23% (8.6    worst standard cell, x 140.7 um, y 137.2 um, in the
      mV)           foot within 10 um below the notch
===== ============= ===================================================

The parent's share is therefore at least 0.73% (5.1 mV) on VDD and 1.46%
(10.2 mV) on VSS, and more away from the capture SRAMs. The foot's cell rows
end at y 139.05 um, 0.39 um below the notch, so that each rail under the
notch can have its via to the M5 straps (design specification, section 4.4).

8 SRAM power and estimates
==========================

The fakeram macros have no characterized power and only typical timing
views. Sign-off therefore adds 2.5 mW to each SRAM instance for the whole
run, whatever its activity, on top of the kit's placeholder Liberty power
(a clock-pin energy on every edge and a leakage figure), and times every
SRAM arc with a derate of 10% instead of the cells' 5%. Run r31 splits the
workload power of r30 by group. Of its 75.81 mW the SRAMs take 59.4 mW,
which is 45.0 mW of that addition and 14.4 mW of Liberty power. The capture
macros' clock pins give 12.09 mW of the latter, since their clock runs in
every cycle, while the ten clk_qtr macros behind their clock gates draw
0.008 mW at their clock pins. The following figures rest on these assumptions
and are estimates.

============================== ================ ==============================
Figure                         r36              Rests on
============================== ================ ==============================
Power, workload at TT          75.48 mW, of it  2.5 mW per SRAM for the
                               59.45 mW SRAMs   whole run, fakeram Liberty
Static IR drop (section 7.2)   2.27% VDD,       2.5 mW per SRAM
                               1.54% VSS
Setup and hold slack of paths  at least +52.2   typical-only SRAM views,
to and from the SRAMs, SS, FF  and +6.7 ps      10% derate
============================== ================ ==============================

The worst hold slack in mode func, +7.5 ps at FF, ends at an address input
of the capture SRAM ``u_cap_ref_3`` (r36).

9 Spare cells
=============

The block carries 480 spare cells for metal-only fixes, about 1% of its
logic cells, in 40 groups of 12 RVT cells (r36). Each group holds one of
each cell in the following table, and every input of the group is tied to
the group's TIELOx1. Outputs are left open. Spares and tie nets are marked
dont_touch, so no later repair moves, resizes or removes them.

==================== ===== =================================================
Cell                 Count Use
==================== ===== =================================================
INVx2, BUFx4         80    inversion, buffering
NAND2x1, NOR2x1      80    two-input gates
AND2x2, OR2x2        80    two-input gates
XOR2x1               40    fixes in the adder datapaths
AOI21x1, OAI21x1     80    complex gates
AOI22x1, OAI22x1     80    complex gates
TIELOx1              40    tie-low of the group's inputs
==================== ===== =================================================

The groups are spread evenly over the placed cells of two regions, found from
the registers' unit names on 10 um tiles. The following table gives them for
run r36, with the box that holds each region's spares.

========== ====== ========================== ============
Region     Groups Spares within (um)         Cell area
========== ====== ========================== ============
Filter     20     x 84 to 153, y 3 to 105    25.08 um^2
Estimator  20     x 26 to 116, y 26 to 213   25.08 um^2
========== ====== ========================== ============

The build writes every spare's name, cell and place to
``build/iqmc/reports/spares.txt``. Names follow
``spare_<region>_<group>_<cell>`` (for example ``spare_filter_07_nand2``),
and each group's tie net is ``spare_<region>_<group>_low``.

10 Views
========

``make views`` builds the hand-off views from the final database into
``build/views``. The following table lists them.

======================== ==================================================
View                     Contents
======================== ==================================================
GDS                      layout with the kit's cells, and the fakeram
                         macros as empty cells, since the kit has no
                         layout for them
LEF                      abstract of the bounding box, with pins, supply
                         straps and M1 to M9 obstructions over the L, and
                         none in the notch
Liberty, SS, TT and FF   max and min timing models of each corner, written
                         in a session with only that corner's cells loaded,
                         with the ports undriven
SDC, func and shift      the block's constraints of each mode, resolved on
                         the final layout
Netlist                  final netlist with scan, without tap and fill cells
SPEF, one per corner     extracted parasitics, with the same values in
                         each file, since the kit has one rule set
Pin order                every pin with its edge, layer and centre, read
                         from the layout
======================== ==================================================

The LEF, the pin order, the six Liberty models and the two SDC files of the
release are also committed in ``views/``, and sign-off proves each equal to
the one just built. The committed files are those of r43's build, where
sign-off's ``rebuilt`` check passed on them.

Each corner has a max model for setup and a min model for hold. The two hold
the same arcs and differ only in their clock-to-output tables, which give the
block's latest arrival and slew at the port in the max model and its earliest
in the min model. Both models give setup from the latest arrival at the
block's registers and hold from the earliest. The following table lists the
files.

======= ================ ==========================
Corner  Max model        Min model
======= ================ ==========================
SS      iqmc_slow.lib    iqmc_slow_min.lib
TT      iqmc_typical.lib iqmc_typical_min.lib
FF      iqmc_fast.lib    iqmc_fast_min.lib
======= ================ ==========================

A parent reads both models of a corner, each for its own analysis, so that
its hold checks on ``tx_out_*`` and ``ring_out_*`` take the earliest arrival.
In OpenSTA this is:

.. code-block:: tcl

   read_liberty -max views/iqmc_fast.lib
   read_liberty -min views/iqmc_fast_min.lib

Read alone, the max model gives the latest arrival to hold checks as well.
Where paths of different lengths reach an output, the earliest arrival lies
up to 16.3 ps earlier at SS (``tx_out_data[26]`` rising) and 8.4 ps at FF
(``tx_out_data[23]`` falling) over the load axis of the r36 models. At 5 fF
the FF models give ``tx_out_data[30]`` a latest arrival of 231.0 ps and an
earliest of 222.4 ps (r36).

The project's Liberty check (``make check-liberty``) times the block from the
final database and its extraction at each corner, as the models are written,
and compares every setup, hold and clock-to-output arc of the TX, observation
and ring ports in both models of the corner with the block. The max model's
clock-to-output arcs are held to the latest arrival and the min model's to the
earliest. It reads the clock-to-output tables at the SDC's 5 fF, between two
points of their load axis, and fails where an arc differs by more than 3 ps.
The following table gives its worst differences on the r36 layout, where it
passes at every corner.

======= ======== ============== ================ ===========================
Corner  Arcs     Input arcs     Latest outputs   Earliest outputs
======= ======== ============== ================ ===========================
SS      768      below 0.01 ps  +2.10 ps         +2.10 ps
TT      768      below 0.01 ps  +1.56 ps         +1.56 ps
FF      768      below 0.01 ps  +1.26 ps         +1.25 ps
======= ======== ============== ================ ===========================

The worst output arc is ``ring_out_data[0]`` (rising) in both models at
every corner. The check leaves out the scan ports.

The clock-to-output tables (delay and transition, rise and fall) are the
block's own arrival and slew at the port, timed at each load of the table's
axis with the port's output delay at zero. The tables that
``write_timing_model`` builds from the output driver's own table leave out
the wire from the driver to the pin, which in r20 made the SS
clock-to-output of ``ring_out_data[5]`` read 2.8 ps early at 5 fF. On the
r36 layout ``tx_out_data[30]`` is driven through 1,522 ohm and 6.8 fF of
wire. Where the block's arrival does not grow with load below the wire's own
capacitance, the table is flat there too, and ``tx_out_data[30]`` reads
230.7 ps (rising) at FF from 1.44 to 5.76 fF.

The Liberty models are written in mode ``func`` on the routed layout, with
propagated clocks and extracted parasitics. A driving cell would be counted
into every arc and hide hold at the parent, so the ports are left undriven.
The models contain:

- setup and hold of every functional input against clk_core or clk_ring,
- clock to output of ``tx_out_*`` and ``ring_out_*``, tabulated by load,
- release (setup) arcs of ``rst_core_n`` and ``rst_ring_n``,
- the clock tree paths of clk_core and clk_ring (section 4.2),
- the capacitance of every pin.

They leave out shift mode (``scan_clk``, ``scan_en``, ``test_mode`` and
``scan_in`` carry a capacitance and no arc), all power, and every path inside
the block. ``scan_out[0]`` to ``scan_out[5]`` (clk_core) and
``scan_out[15]`` (clk_ring) carry a clock-to-output arc of mode ``func``,
because the last register of their chains is a functional register. The
views drop the func constraints' ``set_max_delay`` to ``scan_out`` before
these tables are timed, so both models include the clock insertion
(``scan_out[4]`` at SS and 5 fF reads 472.9 ps rising in the max model and
455.5 ps in the min model, r36). The max models of r20 and r30 left it out
(r38). The chains that end on clk_half and clk_qtr registers (``scan_out[6]`` to
``scan_out[14]``) have no arc, since ``write_timing_model`` makes
clock-to-output arcs only from a clock port.

The SDC files hold the clocks and generated clocks, uncertainties, derates,
case analysis, port budgets, driving cells, loads and every timing
exception. The reason of each exception is given beside it in the source
constraints (``constraints/``). The port budgets name an internal
register's clock pin as reference, so the files apply to this block's
netlist only. They do not
describe the parent's clocks and are not meant as the parent's constraints.
