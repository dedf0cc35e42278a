.. ============================================================================
.. r23_cell_count.rst    Cells per register group of release 1.2
.. ============================================================================

==============================================
R23 Cells per register group of release 1.2
==============================================

The RTL of release 1.2 (commit 71333e4, ``NUM_TAPS`` = 3) was synthesized
hierarchically at the release's settings (``flow/config.mk``, slow corner,
``-noabc -nofsm -nordff``) with every module kept, by ``make synth-units``
(``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_MINIMUM_KEEP_SIZE`` = 0). The run took
8 min. ``scripts/cell_groups.py`` then split the cells of each module of the
channelizer, correlator and merge by register group. A flop counts to its
register. A logic cell counts to the register group, output port or child
instance whose input cone holds it, and a cell in several cones counts once,
to that set of groups. The groups of each module add up to its count in the
synthesis report.

Count per unit
==============

The following table gives the hierarchical count per unit against the
estimates of the design specification and the aims of the next release
(1.5 times each estimate).

=================== ====== ====== ========= ======
Unit                r01    r23    Estimate  Aim
=================== ====== ====== ========= ======
iqmc_channelizer    21,262 21,257 9,000     13,500
iqmc_merge          15,054 15,016 6,000     9,000
iqmc_correlator     12,658 12,658 6,000     9,000
iqmc_filter         12,558 12,401 16,000    none
other units         7,374  7,407  8,000     none
Total               68,906 68,739 45,000    about 51,000
=================== ====== ====== ========= ======

A unit's count includes its clock gates and child modules. The flat
synthesis of the same RTL gives 65,528 cells (r22).

Count per sub-block
===================

The following table gives the groups of the three units that hold more than
about 500 cells, with the sub-block they form.

=========================== ======== ================================= ======
Sub-block                   Unit     Groups                            Cells
=========================== ======== ================================= ======
16 x 16 products, 8         chan     i_cos, q_sin, q_cos, i_sin and    13,840
                                     their shared cells, both streams
boxcar sums with mix, 8     chan     boxcar_*, down_*, up_*            4,586
sine tables, 2              chan     u_sine, both streams              1,354
sine, cosine and quadrant   chan     sine, cosine, both streams        442
oscillator phases           chan     obs_phase, ref_phase              638
complex products, 4 x 2     corr     product_i, product_q              8,036
live word select            corr     frozen_wdata, live_wdata          2,364
accumulators, 8 x 40 bits   corr     sum_i, sum_q                      1,763
18 x 18 products, 2         merge    product_i, product_q              5,036
step sums and update        merge    g_i, g_q                          3,391
ring read data              merge    access_rdata                      2,718
operand select              merge    h_i, h_q                          961
response sums, 2 x 50 bits  merge    sum_i, sum_q                      909
shadow taps and DC          merge    shadow_taps, shadow_dc            832
=========================== ======== ================================= ======

The products hold 26,912 cells, 55% of the three units. Each 16 x 16
product of the channelizer takes about 1,730 cells and each of the
correlator about 2,000, against about 600 for a Booth-recoded Dadda tree of
the same width (the filter's trees take about 2,835 for six products with
their tap and DC rows). Synthesis builds each product from the operator and
ABC maps every path to one delay target, the clk_core period of 889 ps,
although these products lie on clk_half (1,778 ps) and clk_qtr (3,556 ps)
paths. The channelizer's products are in one clk_half stage, the
correlator's and the merge's in one clk_qtr stage.

The lines below come from ``build/iqmc/reports/synth_units.txt`` of this run.

.. code-block:: text

   iqmc_merge$iqmc.u_merge 15016
   iqmc_correlator$iqmc.u_correlator 12655
   iqmc_channelizer_stream$iqmc.u_channelizer.u_ref 9466
   iqmc_channelizer_stream$iqmc.u_channelizer.u_obs 9466
   iqmc_channelizer$iqmc.u_channelizer 969
   iqmc_channelizer_sine$iqmc.u_channelizer.u_ref.u_sine 683
   iqmc_channelizer_sine$iqmc.u_channelizer.u_obs.u_sine 671

Checks of the count
===================

``scripts/cell_groups.py`` stops with a failure on a cell type that has
neither Liberty nor a module, a pin without a direction, a module missing
from the netlist, an assign statement it cannot follow, or groups that do not
add up to the module's count. A copy of this netlist with one inverter
renamed to an unknown type failed on the first of these
(``cell_groups: FAIL cell type INVz9_UNKNOWN of _0834_ has neither Liberty
nor a module``). The attribution of a logic cell to the cone of the register
it feeds is a connectivity rule, not the synthesis hierarchy. Cells shared by
several cones are listed under the set of them and are not split.
