.. ============================================================================
.. r07_freeze_clock_roots.rst    RTL freeze, outline resize and clock roots
.. ============================================================================

==============================================
R07 RTL freeze, outline resize and clock roots
==============================================

The RTL is frozen at commit 50ed830, the last commit that changed ``rtl/``. The
runs of r05 and r06 called for no RTL change. The outline was resized for 53%
utilization over the L, and the clock trees were rebuilt from the root, on
the frozen netlist (8 threads, ``make -f flow/route.mk
build/iqmc/10_global_route.odb``).

Outline
=======

The cells measured 9,131 um^2 after the tree and global route of r05, so the
box was scaled by 1.04 in each direction, from 200 um by 280 um to 208 um by
291.2 um, with the notch at x 124.8 to 208 and y 145.6 to 291.2. The pins, the
capture SRAM rows and the notch in every own script follow the new box (the
scripts now take the notch from the die as 40% of its width by 50% of its
height). The following table gives utilization over the L.

=================== =========== ===========
Stage               r04 and r05 r07
=================== =========== ===========
Detailed placement  56.0%       51.8%
Clock trees         n/a         52.7%
Global route        57.3%       see below
=================== =========== ===========

Clock trees
===========

The tree stage was tried several times on one placement. The following table
gives the latest sink at the slow corner in the functional mode from
``scripts/clock_tree.tcl`` (placement estimate, SRAM clock pins included),
and the cause found at each step.

=== ================================== ====== ====== ====== ================================
Try Change                             core   half   qtr    Cause found
=== ================================== ====== ====== ====== ================================
r05 dividers and muxes free            341    598    612    muxes and dividers 90 um up the
                                                            die, gates on long branches
1   dividers, inverters, muxes fixed   400    471    473    the mux drives 28 fF of wire to
    beside the clk_core pin                                 the tree root (140 ps slew), and
                                                            five delay buffers (150 ps) pad
                                                            the free branch against gates
                                                            on long branches
2   as 1, ``-delay_buffer_derate 0``   400    471    473    no effect: the padding comes
                                                            from the latency balancer
3   SLVT tree, strong buffer after     318    408    553    qtr SRAMs hung on a register
    each mux, clock gates fixed at                          leaf 190 um away (no ungated
    the root (x3)                                           leaf lies near the pairs)
4   SRAMs of a domain on a buffer of   305    392    488    the builder put six bare 25 fF
    their own at the root                                   SRAM pins on one leaf (185 fF),
                                                            and the balancer padded every
                                                            qtr tree to that tree's 481 ps
5   as 4, with a buffer beside each    301    389    402    met
    SRAM clock pin
=== ================================== ====== ====== ====== ================================

The tree builder balances each gated tree's mean arrival against the others
by delay buffers at their roots, so a late branch delays the whole domain.
With every tree now starting at the root, the balancer adds at most a buffer
or two. The scan clock's port buffer was taken to x6 SLVT and fixed beside the
muxes, which brought the core tree in shift mode from 341 ps to 318 ps.

The following table gives the trees of the run that went on to global route,
at the same corner and with the same estimate.

====== ============ ============ ============ ============
Mode   core         half         qtr          ring
====== ============ ============ ============ ============
func   296 / 54     376 / 67     403 / 51     189 / 26
shift  318 / 54     320 / 67     348 / 51     222 / 26
====== ============ ============ ============ ============

Each entry is the latest insertion delay and the skew, in ps. The targets are
350 ps at clk_core sinks, 420 ps at divided-clock sinks and 80 ps of skew.
These are placement estimates; the routed figures are in a later record.

The tree now has 8,380 buffers in all after hold repair, against 10,117 in
r05, since the SRAMs are no longer clocked apart from their registers. SLVT
cells are about 1% more.
