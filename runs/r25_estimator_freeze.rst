.. ============================================================================
.. r25_estimator_freeze.rst    Release 2.0 RTL freeze: cells per unit
.. ============================================================================

==========================================
R25 Release 2.0 RTL freeze, cells per unit
==========================================

The estimator of release 2.0 was synthesized at the release's settings
(``flow/config.mk``, slow corner, ``-noabc -nofsm -nordff``, ``NUM_TAPS`` =
3), flat by ``make synth`` (2 min 49 s) and hierarchically by ``make
synth-units``, the method of run r23. The RTL is that of the freeze commit
named in the README. The products of the channelizer, the correlator and the
merge are written out on the kit's full adders, the boxcar sums fold into
one row of them, and the merge shares one product and one update path
between I and Q (unit partition, section 6). The change was reviewed before
its RTL, and its findings and their coverage are in the review table,
section 6.

Count per unit
==============

The following table gives the hierarchical count per unit against release
1.2 (r23) and the aims, with a flat count beside it. The flat count gives
each cell of the flat netlist to the unit whose registers its input cone
feeds (``scripts/cell_groups.py`` on ``1_synth.v`` of each release). Cells
that feed several units are listed as shared.

=================== ====== ====== ====== ====== =====================
Unit                Hier.  Hier.  Aim    Flat   Flat
                    r23    r25           r22    r25
=================== ====== ====== ====== ====== =====================
iqmc_channelizer    21,257 16,649 13,500 19,636 15,424
iqmc_correlator     12,658 10,132 9,000  10,797 5,762
iqmc_merge          15,016 9,461  9,000  14,286 8,524
iqmc_filter         12,401 12,401 none   11,801 11,829
other units         7,407  7,357  none   7,032  6,988
shared              n/a    n/a    n/a    3,024  2,871
SRAM gates          n/a    n/a    n/a    n/a    123
Total               68,739 56,000 51,000 65,546 50,546
=================== ====== ====== ====== ====== =====================

The flat netlist holds 50,546 cells and 18 SRAMs, against 65,528 in release
1.2, with 4,595 flops and 1,312 kit full adders. Its cell area is 5,979 um2
(22,290 um2 with the SRAMs).

The hierarchical count keeps every full-adder cell and half adder as a
module of its own (1,952 of them in the three units), and synthesis cannot
merge an inverter or a half adder with its neighbour across a module edge.
That costs the products about a third: a 16 x 16 product takes about 1,400
cells in the hierarchical count and about 1,050 flat. The three units
therefore stay above their aims in the hierarchical count, by 3,149, 1,132
and 461 cells, and the block comes to 56,000 against about 51,000. Flat,
the correlator and the merge lie below their aims, and the block 3% above
the 49,000 that the aims give.

A second hierarchical synthesis of both releases (``make synth-units-keep``,
and the same settings on commit 71333e4 for release 1.2) kept only modules
above 100 gate equivalents (``SYNTH_MINIMUM_KEEP_SIZE`` =
100, the rest flattened into their parents), which leaves every unit, product and sine table a
module of its own. The following table gives it.

=================== ============ ============ ======
Unit                Release 1.2  Release 2.0  Aim
=================== ============ ============ ======
iqmc_channelizer    21,281       15,133       13,500
iqmc_correlator     12,658       9,640        9,000
iqmc_merge          15,023       9,331        9,000
Total               68,228       53,401       51,000
=================== ============ ============ ======

In this count the three units stay above their aims by 1,633, 640 and 331
cells.

Count per sub-block
===================

The following table gives the main groups of the three units in the
hierarchical count, against r23.

=========================== ======== ====== ====== ===============================
Sub-block                   Unit     r23    r25    Change
=========================== ======== ====== ====== ===============================
16 x 16 products, 8         chan     13,840 11,608 Booth tree of kit full adders
boxcar sums with mix, 8     chan     4,586  2,190  one adder row per boxcar
sine tables, 2              chan     1,354  1,368  none
sine, cosine and quadrant   chan     442    446    none
oscillator phases           chan     638    638    none
complex products, 2 x 2     corr     8,036  5,119  two-term trees, Booth negation
live word select            corr     2,364  2,389  none (full word needed)
accumulators, 8 x 40 bits   corr     1,763  2,124  none
18 x 18 products            merge    5,036  2,213  one product for I and Q
step sums and update        merge    3,391  1,469  one update path, g ring
ring read data and operands merge    3,679  2,992  one frozen word select
response sums and r         merge    1,140  1,118  one adder for I and Q
shadow taps and DC          merge    832    819    none
=========================== ======== ====== ====== ===============================

The groups are those of ``build/iqmc/reports/synth_groups.txt``, matched as
in r23, with each product's tree, full-adder cells and half adders added to
its registers.

Where the units stay above their aims
=====================================

The channelizer must form eight 16 x 16 products in every clk_half cycle,
four per stream, since a sample of each stream arrives in each cycle and
both its down and up mixes need all four real products. Together with the
two octant sine tables (129 entries of 30 bits each, one per stream, since
the two streams run at different phases) they hold about 13,000 of its 16,649
cells. The correlator's read-modify-write must present all 256 bits of a
live word, and its eight 40-bit sums are the accumulators that the interface
specification fixes. The merge's ring read path selects a 32-bit word of
1,024 frozen bits and the register map's words.

Checks
======

- Locked bench, coverage and mutants on the freeze RTL, ``signoff run
  signoff/iqmc.toml --only lock,design,bench,coverage,mutants``: PASS (lock
  3 of 3, design 14 of 14, bench 16 of 16, coverage 99.2% of lines and
  98.5% of branches by the locked bench alone, mutants 27 of 30 and 18 of
  20 in control logic by the locked bench alone).
- ``make check-products``: PASS, the three product shapes against exact
  arithmetic (44 million pairs for 16 x 16, 10 million for each other
  shape, every corner). A copy with one constant bit dropped failed on the
  first vector.
- ``make check-fourstate``: PASS on the freeze RTL.

Second bench
============

The second bench (``tb/iqmc_gating_tb.sv``) and the four-state run after
shift pass on the freeze RTL. Each run was then seen to fail on a mutant of
the rule it covers, made as a patch on a copy of this RTL. The following
table gives the mutants and the runs that failed (F) or passed (.) on them.
Runs of the locked bench are counted together.

========================================== ========= ========== ========== ====== ==========
Mutant                                     ring_pass ring_merge reset_pass locked four-state
========================================== ========= ========== ========== ====== ==========
frozen SRAM gate opened on writes only     F         F          F          F      F
response and basis gates on writes only    F         F          F          F      F
live SRAM gate opened on writes only       F         F          F          F      F
merge gate without merge_start, assertion  F         .          F          .      F
removed
merge gate without the reset term          .         .          .          .      .
merge fields from the shared word and a    .         F          .          .      .
refused ring read reaching the macro
frozen word select set by the merge only   F         F          .          F      .
========================================== ========= ========== ========== ====== ==========

So ``test=ring_pass`` fails on a ring read of the wrong frozen word in a pass
(rule S1), ``test=ring_merge`` alone fails when a ring read replaces the
merge's word (rule S2), and ``test=reset_pass`` fails when a core reset in
the merge leaves the projection sums uncleared behind the closed gate (rule
S3). The locked bench misses the last two. With the RTL's assertion on gated
writes left in, the mutant without merge_start fails every run.

The merge gate without its reset term survives every run: its registers
hold no reset value and are cleared at merge_start, so no port shows the
difference. A refused ring read that still reaches the macro, or unregistered
merge fields, each alone, also survive, since nothing else reads the macro
in between. These are listed as weaknesses.

The lengths of the passes, freeze and merge phases of the bench cases,
counted on the internal phase register by a probe outside the repository,
lie within the bounds of the interface specification, section 4.1. The
closest is a one-word freeze of 9 cycles against 10. The following table
gives them in clk_qtr cycles.

================== ==================== ============= =============
Case               Pass, measured/bound Freeze        Merge
================== ==================== ============= =============
estimate_start_t3  277 / 300 (L 63)     9 / 10        32 / 62
closed_loop        528 / 552 (L 0)      9 / 10        22 / 46
estimate_full_t3   529 / 552 (L 0)      12 / 20       92 / 158
estimate_short_t3  289 / 312 (L 60)     15 / 24       132 / 222
================== ==================== ============= =============

Survivors of the new RTL: mutant 26 inverts the reset term of a live SRAM's
gate (``ce | ~rst``), which only clocks the macro in more cycles, and mutant
20 inverts the test enable of the merge's gate, which only opens it in
functional mode. Neither changes a port in a zero-delay simulation, so no
bench can see them. Mutant 23 clocks a capture SRAM on the inverted clock
and survives in the same way.
