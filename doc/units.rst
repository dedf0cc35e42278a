.. ============================================================================
.. units.rst    Unit partition and internal interfaces
.. ============================================================================

==========================
Units and their interfaces
==========================

1 Partition
===========

The block is one level, ``iqmc``. The top instantiates the units below and the
18 SRAM wrappers, and holds no logic of its own.

================ ===== ==============================================
Unit             Clock Function
================ ===== ==============================================
iqmc_filter      core  input register, delay line, conjugate taps,
                       one compression tree, final adder, rounding,
                       saturation, output register
iqmc_tap_ctrl    core  active taps and DC term, one-cycle load enable
iqmc_gearbox     core  capture sample counter, gap restart, packing
                       of two reference and two observation samples
iqmc_capture     half  capture SRAM writes and pass replay
iqmc_channelizer half  two oscillators, mixers, boxcar decimators
iqmc_correlator  qtr   four complex sums, live SRAM write or
                       read-modify-write, freeze copy
iqmc_merge       qtr   image response, projection, step update,
                       shadow taps, frozen, response and basis SRAMs
iqmc_sequencer   qtr   pairing, phase order, abort, handshakes
iqmc_regs        qtr   register map, core end of the ring handshake
iqmc_ring_node   ring  frame receive, forward and response
iqmc_clkgen      core  dividers, clock muxes, clk_half phase register
iqmc_rstgen      all   reset synchronizers and distribution
================ ===== ==============================================

2 Conventions
=============

Every unit takes its tree clock as ``clk`` and its domain's synchronous,
active-high reset as ``rst``. A signal that crosses between the synchronous
clocks is a register output on the launching side. A pulse from clk_qtr to
clk_half lasts one clk_qtr cycle, so the half side detects its rising edge.
Taps are packed as tap k in bits 32k+31 to 32k, each as ``{I[15:0], Q[15:0]}``.

In RTL simulation a divided clock rises in a later delta than clk_core, so a
clk_half or clk_qtr register sees the value that a clk_core register took at
the same edge. Every core-to-half or core-to-qtr signal is therefore either
launched only on clk_core edges that are not clk_half edges (the gearbox), or
is a level of a handshake that tolerates one cycle more or less.

3 Wrappers
==========

Kit cells and macros are reached only through these wrappers in ``rtl/mem``
and ``rtl/cells``.

==================== ==================================================
Wrapper              Ports
==================== ==================================================
iqmc_sram_256x32     clk, ce, we, addr[7:0], wdata[31:0], rdata[31:0]
iqmc_sram_64x256     clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0]
iqmc_sram_256x64     clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]
iqmc_clock_gate      clk, enable, test_enable, gated_clk
iqmc_sram_gate       clk, rst, ce, test_enable, gated_clk
iqmc_clock_mux       clk_func, clk_test, select_test, clk_out
iqmc_sync_bit        clk, rst_n (asynchronous, clears the chain), d, q
iqmc_full_adder_cell a, b, c, sum_n, carry_n (inverted sum and carry)
==================== ==================================================

An SRAM reads on the rising edge with ``ce`` at 1 and ``we`` at 0, and
``rdata`` holds that word until the next read. A write with ``ce`` and ``we``
at 1 replaces the word, and ``rdata`` is then unknown. Each wrapper holds its
macro as instance ``u_macro``. ``rtl/models`` holds the project's own
simulation model of each macro type, used in simulation only.

The clock gate's enable is latched while ``clk`` is low. ``test_enable`` is
``scan_en``. Every functional enable of a gate includes its domain's reset.
The SRAM gate opens on its macro's ``ce`` or the reset, so the macro sees a
clock edge only in a cycle that reads or writes it. The full-adder cell holds
the kit's full adder, whose outputs are inverted.

4 Top-level SRAM instances
==========================

The top instantiates the wrappers under these names.

========================== ================ ===== ===============
Instances                  Wrapper          Clock Owner
========================== ================ ===== ===============
u_cap_ref_0 to u_cap_ref_3 iqmc_sram_256x32 half  iqmc_capture
u_cap_obs_0 to u_cap_obs_3 iqmc_sram_256x32 half  iqmc_capture
u_corr_live_0 to _3        iqmc_sram_64x256 qtr   iqmc_correlator
u_corr_frozen_0 to _3      iqmc_sram_64x256 qtr   iqmc_merge
u_resp_table               iqmc_sram_256x32 qtr   iqmc_merge
u_basis_table              iqmc_sram_256x64 qtr   iqmc_merge
========================== ================ ===== ===============

Each clk_qtr SRAM takes its clock through an ``iqmc_sram_gate``,
``u_gate_`` followed by the SRAM's name without ``u_``. The capture SRAMs
take clk_half ungated.

Capture SRAM index i of a stream holds the samples s with {s[9], s[0]} = i.

5 Interfaces between units
==========================

5.1 Clock and reset
-------------------

iqmc_clkgen takes ``clk_core``, ``clk_ring``, ``scan_clk``, ``test_mode`` and
``div_rst``, and drives ``clk_core_tree``, ``clk_half_tree``,
``clk_qtr_tree``, ``clk_ring_tree`` and ``half_first``. ``half_first`` is a
register on the core tree that is 1 in the clk_core cycle that begins at a
rising edge of clk_half. The divider flops are ``u_div_half`` and
``u_div_qtr``, and the clock muxes ``u_mux_core``, ``u_mux_half``,
``u_mux_qtr`` and ``u_mux_ring``.

iqmc_rstgen drives ``div_rst`` (1 while the core reset lasts, released one
clk_core cycle before ``rst_core``, and 1 while ``test_mode`` is 1), ``rst_core``, ``rst_half``, ``rst_qtr``,
``rst_ring``, ``rst_handshake_ring`` (either reset, in clk_ring) and
``rst_handshake_qtr`` (either reset, in clk_qtr), ``rst_ring_qtr`` (the
ring reset, in clk_qtr) and ``core_reset_ring`` (the core reset seen in
clk_ring, held 60 ns past its release at most).

5.2 Filter and tap load
-----------------------

=============== ======== ===== ==============================================
Signal          From     Clock Meaning
=============== ======== ===== ==============================================
ref_data[31:0]  filter   core  input register: the accepted sample
ref_valid       filter   core  the input register holds an accepted sample
active_taps     tap_ctrl core  NUM_TAPS*32 bits, taps in force
active_dc[31:0] tap_ctrl core  DC term in force
shadow_taps     merge    qtr   NUM_TAPS*32 bits, taps to load
shadow_dc[31:0] merge    qtr   DC term to load
load_req        merge    qtr   level; raised at least one clk_qtr cycle after
                               the last shadow change, held until load_ack
load_ack        tap_ctrl core  level; set after the load enable, cleared
                               when load_req falls
=============== ======== ===== ==============================================

iqmc_tap_ctrl turns a rising ``load_req`` into a one-cycle load enable,
registered and replicated so that no enable net reaches more than about 40
flops, and loads every active tap and the DC term on that edge. The shadow is
stable for at least 4 clk_core cycles before and during the enable, and an
assertion in iqmc_tap_ctrl checks it.

5.3 Capture and passes
----------------------

The sequencer drives the estimator datapath (gearbox, capture, channelizer,
correlator) through these signals, all in clk_qtr unless stated.

================== ========== ===============================================
Signal             From       Meaning
================== ========== ===============================================
capture_arm        sequencer  level; arms a capture, held until capture_done,
                              dropped early on an abort or a capture failure
capture_done       capture    level (clk_half register); all 1,024 sample
                              pairs are in the SRAMs; falls when capture_arm
                              falls
capture_restarts   gearbox    [15:0] (clk_core register), restarts of the
                              current capture, saturating, cleared when
                              capture_arm rises
pass_start         sequencer  one clk_qtr cycle pulse
pass_carrier[1:0]  sequencer  held during the pass
pass_lag[5:0]      sequencer  held during the pass
pass_freq[15:0]    sequencer  held during the pass
pass_accumulate    sequencer  held; 0 writes the live word, 1 adds to it
pass_done          correlator one-cycle pulse once the live word is written
copy_start         sequencer  one-cycle pulse; starts the freeze copy
copy_carriers[3:0] sequencer  pass carriers to copy, held
copy_first[5:0]    sequencer  first lag to copy, held
copy_last[5:0]     sequencer  last lag to copy, held
copy_done          correlator one-cycle pulse after the last frozen write
frozen_we[3:0]     correlator write strobe per frozen SRAM, during the copy
frozen_addr[5:0]   correlator frozen word address, during the copy
frozen_wdata       correlator [255:0], frozen word, during the copy
================== ========== ===============================================

Between pass_start and pass_done the datapath must not be started again. A
pass takes about 1024 - 8L clk_half cycles plus the pipeline.

5.4 Merge, sequencer and registers
----------------------------------

The sequencer starts the merge with a one-cycle ``merge_start`` (with the
estimate's copy of CARRIER_EN, pairing, LAGS and STEP held) and waits for
``merge_done``. It then starts the load with ``load_start`` and waits for
``load_done`` from the merge, which owns the load handshake. iqmc_regs reaches
the shadow taps, the response table, the basis table and the frozen SRAMs
through a request and grant port of the merge, which answers ERR_BUSY by the
rules of the interface specification, section 5.3.

The ring node and iqmc_regs exchange a request toggle (clk_ring), with the
write bit, the address and the data held until the acknowledge, and an
acknowledge toggle (clk_qtr) with the status and the read data held. A third
toggle, ``store_toggle`` (clk_qtr), changes on each edge that writes the basis
table or the staging register. Only the ring reset clears it, so when a core
reset cuts an access short the node compares it with its value at the request
and answers OK or ERR_RESET by it. Each toggle crosses through an
``iqmc_sync_bit``. No access is issued to the merge and nothing is stored while
``rst_handshake_qtr`` is 1.

6 Estimator arithmetic and clock gates
======================================

6.1 Products
------------

Every product of the channelizer, the correlator and the merge is built by
``iqmc_product_sum``. It sums one or two signed products, each negated on
request, exactly: the second operand is recoded in radix-4 Booth digits (a
negated term flips every digit), all partial products of all terms enter one
Dadda tree of the kit's full adders, and one carry-propagate adder closes it.
The full adders are reached through ``iqmc_full_adder_cell``. Its outputs are
inverted, and the tree takes each stage's inputs in the polarity that its
cells give, so an inverter stands only where a bit passes a stage unchanged.
Synthesis maps the tree cell for cell, where it would otherwise rebuild each
product for speed at about one and a half times the size.

The following table lists the instances.

=========== ============================= ====== ===== ==================
Unit        Instance                      Shape  Clock Result
=========== ============================= ====== ===== ==================
channelizer u_i_cos, u_q_sin, u_q_cos,    16x16  half  low 31 of 32 bits
            u_i_sin in each stream
correlator  u_product_i, u_product_q      2 x    qtr   low 32 of 33 bits
                                          16x16
merge       u_product                     18x18  qtr   36 bits
=========== ============================= ====== ===== ==================

The correlator's sums stay within 32 bits because the decimated samples stay
within 23,170 in magnitude, and an assertion checks the top bit. The
channelizer's four boxcar sums fold the two products and the boxcar into one
row of full adders and one 20-bit adder. The carry from the low 15 bits and
the rounding bit enter as the row's carry and the adder's carry in.

6.2 Merge
---------

One product, one response adder and one projection and update path serve I
and Q in turn. An entry of the merge takes 10 clk_qtr cycles, as in release
1.2, and the update 2 x NUM_TAPS + 2. The g(k) registers turn as a ring once
per entry, so the adder always works on g(0). The update's rounding shift is
taken as ``(z >>> 1) + z[0]`` with ``z = g >>> (sh - 1)``, which needs one
shifter. The shadow taps change only at the commit, all taps at once.

One 4 to 1 select of the frozen macros' 256-bit read word serves both the
merge and the ring, by the carrier of the last frozen read. The ring's
frozen-copy reads are refused in the freeze and merge phases, so the two
never read in the same phase. The merge keeps its operand words (h_i, h_q
and the basis word) registered.

6.3 Clock gates
---------------

The following table lists the estimator's clock gates.

====================== ===== =========================================== ============================
Gate                   Clock Enable (or the domain's reset)              Clocks
====================== ===== =========================================== ============================
u_channelizer          half  pass running or starting; decimated output  mixer, output registers
(u_gate_mix, _output)
u_correlator           qtr   operand load, product cycles, accumulation  operands, products, sums
(3 gates)
u_merge                qtr   merge_start or merge state not idle         operand words, product,
u_gate_arithmetic                                                        response sums, r, g(k)
u_gate_corr_live_0-3   qtr   the macro's ce                              live correlation SRAM
u_gate_corr_frozen_0-3 qtr   the macro's ce                              frozen correlation SRAM
u_gate_resp_table,     qtr   the macro's ce                              response and basis tables
u_gate_basis_table
====================== ===== =========================================== ============================

Every gate's functional enable includes its domain's synchronized reset, and
its test enable is ``scan_en``. The merge's state, the shadow taps and DC
term, the tap-load handshake, its whole ring access path, iqmc_regs and the
qtr end of the ring handshake stay on the ungated clk_qtr. No gated register
can be read or written by the ring, so no gate needs the ring request. An
SRAM's ``ce`` is high only in a cycle that reads or writes it, and a ring
access drives ``ce`` itself. The capture SRAMs stay on the ungated clk_half.
