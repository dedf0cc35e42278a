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

5 Review of the release 2.0 plan
================================

The plan of release 2.0 (estimator area and power, the outline derived
again) was reviewed before design work on it by a reviewer who had only the
requirements and the plan. The following table lists its findings, numbered
as that review numbered them, and what became of each. The runs
``test=ring_pass``, ``test=ring_merge`` and ``test=reset_pass`` belong to
the second bench, ``tb/iqmc_gating_tb.sv``.

=== ======================================= ================================= =====================================
No. Failing case                            Fix                               Covered by
=== ======================================= ================================= =====================================
S1  A clock gate closed on pass state also  The ring handshake's qtr end and  ``test=ring_pass``: ring writes and
    closed the register map or the qtr end  the register map stay on ungated  frozen-copy reads swept over every
    of the ring handshake, so a ring write  clocks. A gated group that the    clk_qtr cycle of a pass
    in mid-pass hung or was lost. Serious.  ring reaches also opens on the
                                            synchronized ring request.
S2  The merge took the fields of a frozen   A word read for the merge is      ``test=ring_merge``: ring reads
    word from the macro's held output over  registered, or its macro is not   landing in every cycle of a merge
    several cycles, and a ring read of the  read again until every field is   entry, taps against the model
    same macro replaced it. Serious.        used. The merge keeps h_i, h_q
                                            and the basis word registered.
S3  A gate opened only by pass state stayed Every new gate's functional       ``test=reset_pass``: core resets at
    closed through a core reset in mid-pass enable includes its domain's      the minimum length inside passes and
    or after scan shift, and the next merge synchronized reset.               the merge, then a full estimate
    loaded stale taps. Serious.                                               against the model, seen to fail when
                                                                              the merge gate loses merge_start; the
                                                                              four-state run after shift (``make
                                                                              check-fourstate-shift``); the gate
                                                                              monitors of every second-bench run,
                                                                              each gate clocked after each reset
S4  The decimated strobe was given as every The strobe is a toggle on the     locked bench estimates against the
    4 clk_half cycles, not 8, and a         same clk_half edge as the data,   model
    one-cycle strobe would miss data moved  timed single-cycle, as before.
    by an added product stage. Minor.
S5  Each added pass cycle lengthens every   The interface specification gives locked bench, unchanged
    estimate by thousands of cycles, so     the estimate's length as a bound
    'every port unchanged' held only for    (section 4.1). No pass grows: the
    the taps. Minor.                        products stay in their stages.
S6  Taking a 64-bit field before the        The narrower read select was      run r23 (count per sub-block); the
    carrier select costs the same 960       dropped. The correlator's one     placement record's bus wire length
    multiplexers, and the read-modify-write datapath is placed where its      and switching power before and after
    must present all 256 bits. Minor.       buses to the four live macros are
                                            shortest.
S7  The block figure did not follow from    Figures corrected, with an L of   count per unit of the freeze's
    the aims, which give about 51,000 cells about 43,300 um2.                 synthesis
    hierarchical and 49,000 flat. Minor.
S8  18 macros at 2.5 mW give 45.0 mW, while The power of release 1.2 is split run r24
    release 1.2 booked 67.0 mW to the       by group and the SRAM figure
    SRAMs. Minor.                           explained.
=== ======================================= ================================= =====================================

6 Review of the release 2.0 specification change
================================================

The specification change of release 2.0 was reviewed before its RTL by a
reviewer who had only the requirements and the change. The following table
lists its findings and what became of each.

=== ======================================= ================================= =====================================
No. Failing case                            Fix or reason for none            Covered by
=== ======================================= ================================= =====================================
T1  ABC maps a hand-written tree again, so  Accepted in part. A trial showed  unit counts of the three product
    the saving is not shown, and a negated  that ABC's delay target changes   shapes; count per unit of the
    17-bit operand lengthens the            nothing and that its speed script freeze's synthesis
    correlator's tree. Serious.             takes a 16 x 16 Booth tree from
                                            889 to 1,587 cells. The negation
                                            flips the Booth digits instead,
                                            and the aims are judged on the
                                            measured count.
T2  A flattened netlist keeps no internal   Risk accepted. The RTL and the    sign-off ``equiv`` and ``rtl`` on the
    net of the tree, so an equivalence      netlist hold the same tree, and   routed design (second part); ``make
    check may stall on a product. Minor.    each product shape is checked on  check-products``
                                            its own.
T3  A two-term sum of 16-bit products can   The module's result is exact at   ``make check-products``; the
    reach 2^31, which 32 bits wrap. Minor.  33 bits. The correlator keeps 32  correlator's range assertion in every
                                            bits because the decimated        bench run
                                            samples stay within 23,170, so
                                            each sum stays below 2^31. An
                                            assertion checks the range.
T4  A ring read granted in the last pass    No fault in this design. The      ``test=ring_pass``: frozen-copy reads
    cycle reaches the frozen macro after    grant and the macro access fall   swept over the last cycles of the
    the freeze has started. Serious.        in the same cycle, on one phase   passes
                                            register, and the freeze writes
                                            only in its own phase.
T5  A gate on a macro clock adds its delay  The SRAM gates stand at the root  clock-tree script and sign-off hold
    to the macro's insertion delay and      beside the other gates, and the   on the routed design (second part)
    moves hold at the macro inputs.         tree builder balances each gated
    Serious.                                macro tree with the register tree
                                            of its domain.
T6  The listed tests cannot fail when a     No gated merge register is        the second bench's mutants (r25); the
    gate loses its ring term, a sweep       reachable by the ring, so no gate gate without its reset term survives,
    cannot land a read in every cycle, and  takes a ring term. The sweeps     as it changes no port
    no test resets in mid-merge. Minor.     move the request one clk_qtr
                                            cycle at a time, and a reset also
                                            falls in the merge. One core
                                            reset serves the core, half and
                                            qtr domains.
T7  An I/Q shared update writes the two     No fault. The update writes g(k), ``test=ring_merge``; locked bench
    halves of a tap on alternate cycles, so and the shadow taps change only   estimates
    a ring read sees a torn pair. Minor.    at the commit, all at once.
T8  The merge grows by up to 1,536 clk_qtr  The bound in the interface        phase lengths of the bench cases
    cycles with no margin against its       specification, section 4.1, gives against the bound (r25)
    bound. Minor.                           the new entry length, with margin
                                            for the update.
T9  The aims give 51,313 cells              Counted by module, before and     count per unit of the freeze's
    hierarchical, not 49,000 flat, and a    after, with the flat count from a synthesis
    shared cell is counted twice. Minor.    flat synthesis. The flat count is
                                            95% of the hierarchical one (r22
                                            and r23).
T10 Sign-off sees only part of the saving,  The live and frozen macros are    sign-off power on the routed design
    and a gated clock without activity      enabled in under 0.1% of their    (second part)
    shows none. Minor.                      cycles (r24), so nearly all their
                                            clock-pin power goes. Sign-off's
                                            activity comes from a simulation
                                            of the final netlist, gated
                                            clocks included.
T11 A clear of a gated register outside the The merge's gate enable includes  the merge's assertion, in every bench
    merge would be lost behind the closed   merge_start, and an assertion     run
    gate. Minor.                            checks that every write of a
                                            gated register falls in a cycle
                                            with the enable high.
=== ======================================= ================================= =====================================
