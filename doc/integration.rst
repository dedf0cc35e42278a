.. ============================================================================
.. integration.rst    Notes for chip integration of Nausori-IQMC
.. ============================================================================

========================
Integration notes
========================

1 Placement in the radio
========================

One Nausori-IQMC sits in each of the four transmit chains, between
crest-factor reduction and predistortion. The block is an L in a box of
208 um by 291.2 um. The feedback receiver's decimator is placed in the
block's northeast notch (x 124.8 to 208 um, y 145.6 to 291.2 um), next to the
observation pins. The
four correctors share one register ring, daisy-chained through
``ring_in`` and ``ring_out``, and each is addressed by its HOP count from the
ring master.

2 Views
=======

``make views`` builds the hand-off views from the routed database. The
following table lists them.

======================= ===============================================
View                    Use
======================= ===============================================
GDS                     layout, with the kit's cells and fakeram macros
LEF                     abstract with pins on their edges and the notch
Liberty, one per corner timing model, each written with one corner
Netlist                 final netlist with scan
SPEF, one per corner    extracted parasitics (the kit has one rule set,
                        so both files hold the same values)
SDC, one per mode       ``func`` and ``shift`` constraints, resolved
Pin order file          pins by edge with layer and centre, read from
                        the layout
======================= ===============================================

3 Timing at the boundary
========================

Port budgets at the slow corner count from the mean clock arrival at the
block's registers. The following table gives them.

=================== ======== ========== ===============
Ports               Clock    Budget     Note
=================== ======== ========== ===============
tx_in_*             clk_core 355 ps in  minimum 0
obs_in_*            clk_core 445 ps in  minimum 0
tx_out_*            clk_core 400 ps out minimum 0
ring_in_*           clk_ring 4.0 ns in  minimum 0
ring_out_*          clk_ring 4.0 ns out minimum 0
scan_in*, scan_out* scan_clk 4.0 ns     shift mode only
=================== ======== ========== ===============

Inputs are taken as driven by BUFx2_ASAP7_75t_R and clock ports by
BUFx4_ASAP7_75t_R in sign-off. The Liberty models are written with the
ports undriven, since a driving cell would be counted into every arc and
hide hold at the parent. Each port that switches has a buffer at its pin;
clk_core's is a BUFx12 that drives the two clock dividers and the core clock
mux. Outputs drive 5 fF. No port is on a divided clock, so the
parent needs no divided clock at the boundary.

4 Clocks, resets and test
=========================

clk_core must run during a core reset, and clk_ring during a ring reset, for
the minimum lengths given in the interface specification, section 7.3. The
resets may be asserted at any time and are released inside the block.
``test_mode`` is static in each mode. In shift mode ``scan_clk`` drives every
tree and the 16 chains shift with ``scan_en`` at 1. Each scan flop inverts
the chain.

5 Power
=======

The supply pins are on M9. The notch is free of the block's cells, wires and
straps, so the decimator there owns every layer. The static IR drop of the
block is at most 3% per rail; at the top it adds to the parent's own drop.
