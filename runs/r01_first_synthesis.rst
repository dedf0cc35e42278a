.. ============================================================================
.. r01_first_synthesis.rst    Cell count of the first synthesis and NUM_TAPS
.. ============================================================================

===============================
R01 First synthesis and size
===============================

The full RTL was synthesized by ORFS at the slow corner (flow/config.mk) flat,
and again hierarchically with every module kept (SYNTH_HIERARCHICAL = 1,
SYNTH_MINIMUM_KEEP_SIZE = 0) at NUM_TAPS = 3 and 4 to count cells per unit.
The hierarchical count is higher than the flat one, since no logic is shared
or simplified across module boundaries, so it serves only to split the total
by unit and to give the cost of a tap.

Count per unit
==============

The following table gives the hierarchical count per unit, against the plan's
estimate at four taps.

=================== ====== ====== ======================
Unit                3 taps 4 taps Plan (4)
=================== ====== ====== ======================
iqmc_channelizer    21,262 21,560 9,000
iqmc_merge          15,054 15,901 6,000
iqmc_filter         12,558 15,955 16,000
iqmc_correlator     12,658 12,555 6,000
iqmc_sequencer      1,739  1,722  2,000
iqmc_regs           1,575  1,578  3,000 (with ring node)
iqmc_gearbox        1,376  1,376  1,500
iqmc_capture        1,197  1,197  800
iqmc_tap_ctrl       701    873    600
iqmc_ring_node      680    669    (above)
iqmc_rstgen, clkgen 54     54     100
Total               68,906 73,492 45,000
=================== ====== ====== ======================

A tap costs about 3,400 cells in this count. The flat synthesis of the design
at NUM_TAPS = 3 has 65,439 cells and 18 SRAMs (build/iqmc/reports/synth_stat.txt
of the run behind r03), of which 4,596 are flops and 4,671 buffers.

Choice
======

NUM_TAPS is set to 3, the smallest value allowed, since every value from 3 to
6 lies above the planned 50,000 and 3 is nearest. The block is about 30% over
the planned size. The estimator units cause it: the channelizer's eight 16 x 16
products at clk_half, the correlator's 40-bit complex accumulators and the
merge's wide read multiplexers and 40-bit step arithmetic are two to three
times their estimates. The count stays well under the specification's ceiling
of 100,000 cells.

A count of 57,459 cells quoted in the commit that set NUM_TAPS came from an
earlier trial netlist of the flow, not from this design. The choice does not
change with the correct figures.
