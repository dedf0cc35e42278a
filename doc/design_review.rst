.. ============================================================================
.. design_review.rst    Review findings on the plan and their coverage
.. ============================================================================

=============
Design review
=============

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each finding below has a failing case that was worked through
by hand. The fix is now part of the specification, and the last column names
the test or run that covers it. Bench runs are named by their plusargs.

2 First review, serious findings
================================

The following table lists the serious findings of the first review.

=== ======================================= ================================= =====================================
No. Failing case                            Fix                               Covered by
=== ======================================= ================================= =====================================
R1  The gearbox pack register loaded on     Load only on the clk_core edge    SVA in iqmc_gearbox on the load
    any clk_core edge and was sampled one   after a clk_half edge. Setup is   phase; the SDC exception's reason;
    clk_core period later, while a 2-cycle  one clk_core period, only hold    bench runs with captures
    setup multicycle allowed 1.78 ns.       is relaxed by one cycle.
R2  At lag 63 the observation read wrapped  A pass replays only the overlap,  bench ``test=estimate_short``
    past word 511, so half the products     1024 - 8L samples, and the merge  (lags 60 to 63) against the model
    paired unrelated samples.               normalizes by the count.
R3  128 products of 16-bit samples reach    40-bit accumulators, stored as    model self-test of the bound; bench
    2^38 and overflow a 32-bit sum.         sat32 of sum >>> 12, so 16        ``test=estimate_full`` against the
                                            captures stay below 2^30.         model
R4  The first estimate after reset added    The first capture of an estimate  bench ``test=estimate_short`` after a
    onto unknown SRAM contents.             writes its words, later ones add. reset from a random state; the
                                                                              four-state run
R5  Merge k overlapped estimate k+1, so the The next capture starts after the bench ``test=closed_loop``: the
    loop measured the taps it replaced and  load and a settle time.           residual image falls over several
    oscillated.                                                               estimates
R6  A ring reset alone let the qtr end see  Both handshake ends are reset by  bench ``test=resets`` with each reset
    a second request and write register 0.  either reset through a            alone in each cycle of a ring access
                                            synchronizer in each clock.
R7  Dividers stopped during reset, so no    Dividers restart one clk_core     bench ``test=resets`` at the minimum
    clk_half or clk_qtr flop saw a reset    cycle before the core logic       length from a random start state; the
    edge.                                   leaves reset; the divided         four-state run
                                            domains take two reset edges
                                            from then on.
R8  Four facing pairs of capture SRAMs      Two columns of two facing pairs,  floorplan script and the CI check of
    needed 168 um of the 100 um foot.       about 55 x 88 um.                 the placed design
R9  Two samples per stream per clk_half     One sample per stream per cycle,  cell count of the first synthesis,
    cycle needed 16 real products, about    8 products.                       per unit (runs/)
    59,000 cells.
R10 RVT flops and clock buffers left no     LVT first for flops and clock     timing at placement (runs/); the
    margin in the filter and pushed core    buffers, SLVT only where needed.  insertion-delay script after the tree
    insertion to 360 ps.
=== ======================================= ================================= =====================================

3 First review, minor findings
==============================

The following table lists the minor findings.

=== ============================================= =========================================
No. Failing case                                  Fix
=== ============================================= =========================================
M1  Ring data was loaded 7.1 ns after the toggle, set_max_delay of one clk_qtr period
    while set_max_delay allowed 10 ns.            (3.556 ns) on ring-to-qtr and qtr-to-ring
M2  The kit's models of two macros OR a write     the project's own models of all three
    into the old word.                            macro types
M3  TX out pins were on the foot, which begins    TX out on the east edge, y 4 to 36
    at y 40.
M4  A gearbox phase taken from the divider flop   phase from a register on the core tree
    launched 300 ps early and failed hold.
=== ============================================= =========================================

4 Second review
===============

The following table lists the cases of the second review, found by reading
the plan, and what became of each.

=== ======================================= ================================= =====================================
No. Failing case                            Fix                               Covered by
=== ======================================= ================================= =====================================
S1  A correlator group whose clock gate was Every functional gate enable      bench ``test=estimate_short`` and
    closed when rst_core_n fell saw no      includes its domain's reset, and  ``test=estimate_full``: power-up from
    clock edge in reset and kept a stale    the minimum reset length covers   a random state with every group idle,
    write-valid.                            two gated edges.                  then frozen sums against the model;
                                                                              ``test=resets``; the four-state run
S2  The half-to-qtr multicycle was based on No multicycle: data and toggle    the func SDC (no exception on these
    how long data stays after the strobe,   change on one clk_half edge and   paths); timing at placement
    not how long it was stable before the   are timed as single-cycle paths.
    clk_qtr edge, and the strobe spacing    The spacing is 8 clk_half cycles.
    was 8 clk_half cycles, not 4.
S3  A ring access and the merge or freeze   The estimator has priority. A     bench ``test=ring``: basis writes
    copy could meet on one single-port      ring access to an SRAM in use is  and frozen and response reads during
    SRAM, losing a write or corrupting the  refused with ERR_BUSY and has no  a merge get ERR_BUSY and change
    taps.                                   effect, so no wait is needed.     nothing; a read inside the short
                                                                              freeze phase is hit only by chance
S4  Regular gaps restarted every capture    A capture needs a gap-free run of bench ``test=capture``: periodic
    and the estimator waited forever with   1,024 samples. A restart limit    gaps reach the limit, CAPTURE_FAIL
    no report.                              ends the estimate with            is set and RUN cleared, and a new
                                            CAPTURE_FAIL; restarts are        start is accepted
                                            counted in COUNTS.
=== ======================================= ================================= =====================================
