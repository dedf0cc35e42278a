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

Every figure in these notes names the run that produced it. Run r20 is the
first build of release 1.2's layout, made stage by stage by a respun flow
from the RTL, outline and floorplan of release 1.1. Run r22 built the same
layout from an empty build folder in one uninterrupted ``make signoff`` and
signed it off; its final DEF and views equal r20's byte for byte. The r20
figures below were measured on the first build's final layout, and the
release notes give the commit of each build. The post-route stage ``13_clock_sinks`` of release
1.1 no longer exists, since the clock-tree stage now moves a register that
sink clustering leaves on a branch to a leaf.

2 Outline and placement
=======================

The outline is an L in a bounding box of 208 um by 291.2 um, with its origin
at the southwest corner. The following table gives its dimensions.

==================== ========================================================
Item                 Value
==================== ========================================================
Bounding box         x 0 to 208 um, y 0 to 291.2 um (LEF ``SIZE 208 BY 291.2``)
Notch                x 124.8 to 208 um, y 145.6 to 291.2 um
Area of the L        48,456 um^2
Orientation          R0 (DEF ``N``), as the views describe it
Supply and signals   signals on M1 to M7, supply grid on M1 to M9
==================== ========================================================

The notch belongs to the feedback receiver's decimator and holds no cell,
wire or strap of this block (r20, notch check on the final layout). The
decimator can use every layer there. The LEF abstract gives the full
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
East           x 208      M4    tx_out_valid         y 4.0
East           x 208      M4    tx_out_data[31:0]    y 5.0 (bit 31) to 36.0
Notch south    y 145.6    M5    obs_in_valid         x 126.8
Notch south    y 145.6    M5    obs_in_data[0:15]    x 127.8 (bit 0) to 162.8
Notch west     x 124.8    M4    obs_in_data[16:31]   y 147.6 (bit 16) to 182.6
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

The north edge and the notch's east and north sides carry no pin. In the r20
pin order file, the same as release 1.1's, the built centres lie within
0.07 um of these positions, after the snap to the track grid
(obs_in_data[15] was also moved 0.048 um clear of a supply strap). The
file lists the 156 signal pins with the edges of the table above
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
is fixed beside its pin at x 66.

4.2 Insertion delay
-------------------

The parent must allow for the block's insertion delay when it balances its
own tree at these pins. The following table gives the delay from each clock
port to the register and SRAM clock pins of each domain, measured on release
1.2's final layout (r22) at SS without derates, with extracted parasitics
read through a SPEF (clock-tree check as corrected in r30).

======== ====== ============ =============== ===========
Port     Mode   Domain       Insertion (ps)  Limit (ps)
======== ====== ============ =============== ===========
clk_core func   core         249 to 271      350
clk_core func   half         331 to 364      420
clk_core func   qtr          367 to 407      420
clk_ring func   ring         137 to 142      none
scan_clk shift  core         251 to 273      none
scan_clk shift  half         255 to 288      none
scan_clk shift  qtr          293 to 334      none
scan_clk shift  ring         167 to 171      none
======== ====== ============ =============== ===========

The divider flops are left out of the core figure. The Liberty models carry
the clock tree path of each functional clock port as the parent's timer will
see it. The following table gives those arcs from the r20 models (rise, then
fall).

======== ======================== ========================
Port     SS model, min to max     FF model, min to max
======== ======================== ========================
clk_core 17.7 to 265.1 ps,        12.0 to 178.7 ps,
         20.0 to 290.0 ps         11.6 to 187.4 ps
clk_ring 127.7 to 138.8 ps,       76.5 to 84.8 ps,
         127.8 to 145.9 ps        77.9 to 89.9 ps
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
switches, apart from clk_ring, has a buffer at its pin. The r20 sign-off
meets these budgets with a worst setup slack of +24.4 ps (clk_core, func,
SS) and a worst hold slack of +6.2 ps (shift, FF).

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
rst_ring_n 3 clk_ring cycles (30 ns)    ring node, both ends of the ring
                                        handshake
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

``test_mode`` is static within a mode. Only these two modes are constrained, so a capture cycle
(``scan_en`` at 0 with ``test_mode`` at 1) is not timed by the block's
constraints. ASAP7's scan flops have only an inverting output, so every flop
inverts the chain. A chain of an odd number of flops therefore delivers its
input inverted at ``scan_out``. The divider and synchronizer flops and the
SRAMs are not scanned.

No chain mixes clock domains. The following table lists the chains of the
r20 build (scan stitch report), 4,604 flops in all, each shifted on scan_clk.

===== ====== ===== ===== ====== =====
Chain Domain Flops Chain Domain Flops
===== ====== ===== ===== ====== =====
0     core   300   8     half   316
1     core   301   9     qtr    291
2     core   300   10    qtr    292
3     core   301   11    qtr    291
4     core   300   12    qtr    292
5     core   301   13    qtr    291
6     half   315   14    qtr    292
7     half   315   15    ring   106
===== ====== ===== ===== ====== =====

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The project's scan-shift
simulation flushed all 16 chains on the r20 final netlist.

7 Power
=======

7.1 Supply pins and grid
------------------------

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide at a pitch
of 21.6 um, VSS at x 2.54 um plus a multiple of 21.6 um and VDD 2.0 um east of
each VSS strap. The six pairs over the west column run from y 0.53 to
290.53 um, and the four pairs over the foot from y 0.53 to 144.6 um. The
parent's grid must land on these straps along their length. The following
table gives the block's grid.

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
power allowance (section 8). The following table gives the r20 figures,
from the sign-off's voltage map.

===== ============= ===================================================
Rail  Worst drop    Where
===== ============= ===================================================
VDD   1.81% (12.7   supply pins of the capture SRAM ``u_cap_ref_2`` in
      mV)           the foot, x 184.9 um, y 115.2 um
VDD   1.28% (9.0    worst standard cell, x 184.7 um, y 90.5 um, in the
      mV)           foot beside the capture SRAMs
VDD   0.86% (6.0    worst in the foot's top rows under the notch
      mV)
VDD   0.79% (5.5    worst in the filter band (y below 42 um)
      mV)
VSS   1.79% (12.6   supply pins of ``u_cap_ref_2``
      mV)
VSS   1.23% (8.6    worst standard cell, x 207.3 um, y 91.8 um
      mV)
===== ============= ===================================================

The parent's share is therefore at least 1.19% (8.3 mV) on VDD and 1.21% (8.5
mV) on VSS, and more away from the capture SRAMs. The cell rows stop at least
half a row short of the notch, so every rail under the notch has its via to
the M5 straps. In r15 the foot's top rail had none and dropped 3.25%
(design specification, section 4.4).

8 SRAM power and estimates
==========================

The fakeram macros have no characterized power and only typical timing
views. Sign-off therefore adds 2.5 mW to each SRAM instance for the whole
run, whatever its activity, on top of the kit's placeholder Liberty power
(a clock-pin energy on every edge and a leakage figure), and times every
SRAM arc with a derate of 10% instead of the cells' 5%. Run r24 splits the
67.0 mW of release 1.2 into 45.0 mW of that addition and 22.0 mW of Liberty
power. The following figures rest on these assumptions and are estimates.

============================== ================ ==============================
Figure                         r20              Rests on
============================== ================ ==============================
Power, workload at TT          84.8 mW, of it   2.5 mW per SRAM for the
                               67.0 mW SRAMs    whole run, fakeram Liberty
Static IR drop (section 7.2)   1.81% VDD,       2.5 mW per SRAM
                               1.79% VSS
Setup and hold slack of paths  at least +24.4   typical-only SRAM views,
to and from the SRAMs, SS, FF  and +6.2 ps      10% derate
============================== ================ ==============================

9 Spare cells
=============

The block carries 648 spare cells for metal-only fixes, 1% of its logic
cells, in 54 groups of 12 RVT cells. Each group holds one of each cell in the
following table, and every input of the group is tied to the group's
TIELOx1. Outputs are left open. Spares and tie nets are marked dont_touch, so
no later repair moves, resizes or removes them.

==================== ===== =================================================
Cell                 Count Use
==================== ===== =================================================
INVx2, BUFx4         108   inversion, buffering
NAND2x1, NOR2x1      108   two-input gates
AND2x2, OR2x2        108   two-input gates
XOR2x1               54    fixes in the adder datapaths
AOI21x1, OAI21x1     108   complex gates
AOI22x1, OAI22x1     108   complex gates
TIELOx1              54    tie-low of the group's inputs
==================== ===== =================================================

The groups are spread evenly over the placed cells of two regions, found from
the registers' unit names on 10 um tiles. The following table gives them for
run r20.

========== ====== ========================== ============
Region     Groups Place (um)                 Cell area
========== ====== ========================== ============
Filter     27     x 60 to 180, y 0 to 80     33.85 um^2
Estimator  27     x 20 to 130, y 20 to 250   33.85 um^2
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
the one just built.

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
up to 15.9 ps earlier at SS and 8.2 ps at FF, both on ``tx_out_data[14]``
falling at 5.76 fF (r20 models). A parent register that captures
``tx_out_data[30]`` on clk_core, with 5 fF on the net and the FF models read
as above, sees 240.3 ps for setup and 232.6 ps for hold (r20).

The project's Liberty check (``make check-liberty``) times the block from the
final database and its extraction at each corner, as the models are written,
and compares every setup, hold and clock-to-output arc of the TX, observation
and ring ports in both models of the corner with the block. The max model's
clock-to-output arcs are held to the latest arrival and the min model's to the
earliest. It reads the clock-to-output tables at the SDC's 5 fF, between two
points of their load axis, and fails where an arc differs by more than 3 ps.
The following table gives its worst differences on the r20 layout, where it
passes at every corner.

======= ======== ============== ================ ===========================
Corner  Arcs     Input arcs     Latest outputs   Earliest outputs
======= ======== ============== ================ ===========================
SS      768      below 0.01 ps  +1.77 ps         +1.77 ps
TT      768      below 0.01 ps  +1.27 ps         +1.26 ps
FF      768      below 0.01 ps  +0.99 ps         +0.99 ps
======= ======== ============== ================ ===========================

The worst output arc is ``ring_out_valid`` (rising) in both models at every
corner, between the axis points.

The clock-to-output tables (delay and transition, rise and fall) are the
block's own arrival and slew at the port, timed at each load of the table's
axis with the port's output delay at zero. The tables that
``write_timing_model`` builds from the output driver's own table leave out
the wire from the driver to the pin (releases up to 1.0 carried those
tables). On the r20 layout ``ring_out_data[5]`` is driven through 462 ohm
and 6.1 fF of wire, and such a table reads its SS clock-to-output 2.8 ps
early and its transition 9.0 ps fast at 5 fF. Where the block's arrival does
not grow with load below the wire's own capacitance, the table is flat there
too: ``ring_out_data[5]`` reads 310.9 ps at SS from 1.44 to 5.76 fF.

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
the block. ``scan_out[0]`` to ``scan_out[5]`` and ``scan_out[15]`` carry a
clock-to-output arc of mode ``func``, because the last register of their
chains is a functional register. The func constraints bound ``scan_out`` only
by a ``set_max_delay`` that ignores clock latency, so these arcs of the max
model leave out the clock insertion (``scan_out[4]`` at SS and 5.76 fF reads
241.8 ps in the r20 max model, against an earliest arrival of 480.6 ps).
They must not be used to time ``scan_out``.

The SDC files hold the clocks and generated clocks, uncertainties, derates,
case analysis, port budgets, driving cells, loads and every timing
exception. The reason of each exception is given beside it in the source
constraints (``constraints/``). The port budgets name an internal register's clock pin as
reference, so the files apply to this block's netlist only. They do not
describe the parent's clocks and are not meant as the parent's constraints.
