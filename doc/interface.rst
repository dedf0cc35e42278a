.. ============================================================================
.. interface.rst    Ports, registers and behaviour of Nausori-IQMC
.. ============================================================================

=====================================
Nausori-IQMC interface specification
=====================================

1 Overview
==========

Nausori-IQMC corrects the transmit IQ imbalance of one transmit chain. The
correction filter adds a complex FIR of the conjugated transmit signal, plus a
DC term, to a 16-bit I/Q stream at one sample per clk_core cycle. The estimator
captures the transmit reference and the feedback observation, correlates them
per carrier and lag, and turns the image response into new taps, which are
loaded into the filter on one clk_core edge. Configuration and status are
reached over an 8-bit register ring.

This document gives everything that is seen at the ports and registers. The
arithmetic is bit-exact, and the reference model in ``model/`` follows it.

Samples on every data port are ``{I[15:0], Q[15:0]}`` in two's complement,
with I in bits 31:16. In the formulas below, ``>>>`` is an arithmetic shift
right, ``sat16(v)`` limits v to [-32768, 32767], ``sat32(v)`` limits v to
[-2^31, 2^31-1], and all other arithmetic is on unbounded integers.

The sizing parameter ``NUM_TAPS`` (3 to 6) sets the number of complex taps.
It is readable in the PARAMS register.

2 Ports
=======

The ports, their clocks and their direction are listed in the following table.
No port is on a divided clock.

================== === ======== =============================================
Port               Dir Clock    Function
================== === ======== =============================================
tx_in_data[31:0]   in  clk_core transmit sample from crest-factor reduction
tx_in_valid        in  clk_core tx_in_data holds a sample
tx_out_data[31:0]  out clk_core corrected sample to predistortion
tx_out_valid       out clk_core tx_out_data holds a sample
obs_in_data[31:0]  in  clk_core observation sample from the feedback receiver
obs_in_valid       in  clk_core obs_in_data holds a sample
ring_in_data[7:0]  in  clk_ring register ring byte from the upstream node
ring_in_valid      in  clk_ring ring_in_data holds a frame byte
ring_out_data[7:0] out clk_ring register ring byte to the downstream node
ring_out_valid     out clk_ring ring_out_data holds a frame byte
clk_core           in           1.125 GHz main clock
clk_ring           in           100 MHz ring clock, asynchronous to clk_core
scan_clk           in           100 MHz scan shift clock
rst_core_n         in  async    core reset, active low
rst_ring_n         in  async    ring reset, active low
test_mode          in  static   1 selects scan_clk on every clock tree
scan_en            in  scan_clk 1 shifts the scan chains
scan_in[15:0]      in  scan_clk scan chain inputs
scan_out[15:0]     out scan_clk scan chain outputs
================== === ======== =============================================

In functional mode ``test_mode`` and ``scan_en`` are 0. ``scan_out`` carries
no function in that mode and is 0 in the RTL, before scan insertion.

3 Transmit path
===============

3.1 Normal operation
--------------------

Every rising clk_core edge at which ``tx_in_valid`` is 1 accepts one sample.
Gaps (``tx_in_valid`` at 0) are allowed at any time and are not samples. The
filter never stalls.

Let x(0) be the sample accepted now and x(k) the sample accepted k samples
earlier, counting accepted samples only. Let w(k) = (wi(k), wq(k)) be the
active taps, k = 0 to NUM_TAPS-1, and (di, dq) the active DC term, all 16-bit
signed. The output is

.. code-block:: text

   acc_i = (xi(0) << 15) + (di << 15) + 2^14
           + sum_k ( wi(k)*xi(k) + wq(k)*xq(k) )
   acc_q = (xq(0) << 15) + (dq << 15) + 2^14
           + sum_k ( wq(k)*xi(k) - wi(k)*xq(k) )
   yi = sat16(acc_i >>> 15)
   yq = sat16(acc_q >>> 15)

So each tap multiplies the conjugate of the delayed sample, a tap value of
32768 stands for 1.0, and the sum is rounded half up once. Samples taken
before the filter was last reset count as zero.

The output ``{yi, yq}`` appears on ``tx_out_data`` with ``tx_out_valid`` at 1
exactly 6 clk_core cycles after its input: a sample accepted at edge n is
sampled by predistortion at edge n+6. ``tx_out_valid`` repeats
``tx_in_valid`` with the same delay, gaps included, and ``tx_out_data`` is 0
while ``tx_out_valid`` is 0.

3.2 Tap loads
-------------

The active taps and the DC term change together on one clk_core edge. Every
output sample is computed with one complete set, either the set before a load
or the set after it, and once an output uses the new set every later output
does too. Where the boundary falls among the samples is not specified. The
stream carries on through a load with no gap and no repeated sample.

After reset the active taps and the DC term are 0, so the block passes the
stream unchanged.

4 Estimator
===========

4.1 Estimate sequence
---------------------

Writing CTRL.RUN to 1 starts an estimate. The configuration registers are
copied at the start of each estimate, and the estimate runs on that copy. An
estimate has these phases, shown in STATUS.PHASE:

===== ======= ===========================================================
Value Phase   Action
===== ======= ===========================================================
0     idle    nothing runs
1     capture captures 1,024 samples of the reference and the observation
2     passes  replays the capture once for each pass carrier and lag
3     freeze  copies the live correlation words into the frozen copy
4     merge   computes the image response and the new taps
5     load    loads the new taps into the filter
6     settle  waits SETTLE clk_qtr cycles
===== ======= ===========================================================

Phases 1 and 2 repeat once for each capture (CAPTURES.COUNT+1 times). After
the settle phase the estimate is complete: EVENTS.DONE is set and
COUNTS.ESTIMATES is incremented. If CTRL.RUN is still 1 the next estimate
starts at once and STATUS.BUSY stays 1 across the change, otherwise the
sequencer returns to idle. A configuration write that lands in the clk_qtr
cycle in which an estimate starts belongs wholly to that estimate or wholly to
the next one. Clearing CTRL.RUN
never cuts an estimate short.

The length of the estimator's phases is given as a bound, in clk_qtr cycles,
in the following table. L is the lag of a pass, W the number of words copied
in the freeze, and E the number of {carrier, lag} entries of the merge
(enabled carriers times lags). The settle phase follows section 4.7.

======= ==============================================
Phase   At most
======= ==============================================
passes  (1,024 - 8L)/2 + 40 for each pass
freeze  2W + 8
merge   16E + 2 x NUM_TAPS + 24
load    6
======= ==============================================

4.2 Capture
-----------

The reference is the filter's input stream (the accepted ``tx_in`` samples)
and the observation is the ``obs_in`` stream. A capture takes 1,024
consecutive clk_core cycles in which both ``tx_in_valid`` and
``obs_in_valid`` are 1. It starts at the first such cycle after the capture
is armed. The capture is armed no later than 16 clk_core cycles after
STATUS.PHASE changes to 1, so a sample pair presented after a ring read that
returns PHASE = 1 is eligible.

A cycle in which either valid is 0, after at least one pair has been taken,
restarts the capture: the pairs taken so far are discarded, COUNTS.RESTARTS is
incremented, and the capture starts again at the next cycle in which both
valids are 1. The feedback receiver must therefore deliver gap-free runs of
1,024 samples. If the number of restarts in one capture reaches
RESTART_LIMIT.COUNT (0 means no limit), the estimate ends at once with no
tap change: EVENTS.CAPTURE_FAIL is set, CTRL.RUN is cleared and the
sequencer returns to idle.

Sample s (0 to 1,023) of each stream is written to capture SRAM
{s[9], s[0]} of its stream at word s[8:1]. The capture SRAMs are written only
in phase 1 and read only in phase 2, so a capture is never re-armed during a
replay.

4.3 Pass carriers and mirrored pairs
------------------------------------

Carrier c (0 to 3) is enabled by CARRIER_EN bit c, and its frequency is
FREQ[c] in units of 2^-16 of the clk_core sample rate. At the start of an
estimate the enabled carriers are paired in ascending order: carrier c pairs
with the lowest-numbered enabled carrier c2 > c that is not yet paired and has
FREQ[c2] = (65536 - FREQ[c]) mod 65536. Each carrier pairs at most once. The
second carrier of a pair is the partner, and every other enabled carrier is a
pass carrier. Frequencies 0 and 32768 mirror onto themselves, so two carriers
at the same one of these frequencies form a pair, which measures nothing
useful. A partner gets no passes of its own, because the passes of its
pass carrier measure both.

4.4 Passes
----------

A pass replays one capture for one pass carrier c and one lag L, from
LAGS.FIRST to LAGS.LAST (when LAST < FIRST, LAST is taken as FIRST). It pairs
reference sample n with observation sample n+8L, for n = 0 to 1023-8L.

**Channelizer.** Each stream is mixed with the carrier's oscillator. For a
sample a = (ai, aq) at stream position t (t = n for the reference, n+8L for
the observation):

.. code-block:: text

   p     = (t * FREQ[c]) mod 65536
   theta = p >> 6                                 (10 bits)
   SIN(i) = floor(32767 * sin(2*pi*i/1024) + 0.5),  i = 0 to 1023
   s     = SIN(theta)
   co    = SIN((theta + 256) mod 1024)
   down_i = (ai*co + aq*s  + 2^14) >>> 15         a * exp(-j*theta)
   down_q = (aq*co - ai*s  + 2^14) >>> 15
   up_i   = (ai*co - aq*s  + 2^14) >>> 15         a * exp(+j*theta)
   up_q   = (aq*co + ai*s  + 2^14) >>> 15

Each of the four mixed streams is decimated by 8 with a boxcar sum, for
m = 0 to 127-L:

.. code-block:: text

   D(m)   = sum over j = 0..7 of v(8m + j)
   out(m) = sat16((D(m) + 8) >>> 4)        for I and Q separately

This gives R+ (reference, down), R- (reference, up), O+ (observation, down)
and O- (observation, up), 128-L decimated samples each.

**Correlator.** For each m, with conj() the complex conjugate:

.. code-block:: text

   S0 += O+(m) * conj(R+(m))      direct response of carrier c
   S1 += O-(m) * R+(m)            image response of carrier c
   S2 += O+(m) * R-(m)            image response of the partner at -FREQ[c]
   S3 += O-(m) * conj(R-(m))      direct response of the partner

Each sum is a complex 40-bit accumulator that starts at 0 for each pass. At
the end of the pass each part v becomes ``sat32((v + 2^11) >>> 12)``. This
scale leaves 16 captures free of overflow, since one pass can reach at most
2^38 before scaling. The first capture of an estimate writes the result into
live word L of carrier c, and each later capture adds it, part by part, with
sat32 applied to the sum.

**Correlation word.** A live or frozen word holds the four sums in 256 bits.
Sum Sk occupies bits 64k+63 to 64k, with its I part in the upper 32 bits and
its Q part in the lower 32 bits.

4.5 Freeze
----------

After the passes of the last capture, words LAGS.FIRST to LAGS.LAST of each
pass carrier's live SRAM are copied to the same words of its frozen SRAM.
Other frozen words keep their contents.

4.6 Merge
---------

**Image response.** For each enabled carrier c, in ascending order, and each
lag L from FIRST to LAST, h is taken from the frozen word L: S1 of carrier c
for a pass carrier, or S2 of the pass carrier for a partner. It is normalized
by the sample count of its lag:

.. code-block:: text

   RECIP(L) = floor(2^23 / (128 - L) + 0.5)
   r_i = sat16((h_i * RECIP(L) + 2^22) >>> 23)
   r_q = sat16((h_q * RECIP(L) + 2^22) >>> 23)

r is written to the response table at address {c[1:0], L[5:0]} as
``{r_i, r_q}``. Other response words keep their contents.

**Projection.** The basis table holds, at address {c, L}, one signed field of
F bits for each tap, F = 16 for NUM_TAPS up to 4, 12 for 5 and 10 for 6. The
field of tap k lies at bits k*F+F-1 to k*F, and B(k) stands for
B(k) / 2^(F-1). Bits above NUM_TAPS*F are stored and read back, and are not
used. For each tap k:

.. code-block:: text

   g_i(k) = sum over enabled c, L = FIRST..LAST of B(k,c,L) * r_i(c,L)
   g_q(k) = sum over enabled c, L = FIRST..LAST of B(k,c,L) * r_q(c,L)
   sh     = F - 1 + STEP.MU
   wi'(k) = sat16(wi(k) - ((g_i(k) + 2^(sh-1)) >>> sh))
   wq'(k) = sat16(wq(k) - ((g_q(k) + 2^(sh-1)) >>> sh))

w(k) is the shadow tap at the start of the merge. The new taps w'(k) are
written to the shadow taps at the end of the merge. The DC term is never
changed by the merge.

The estimator takes the observation as time-aligned with the reference. A
delay of d samples between them turns the image response of a carrier at
frequency f by 2*pi*f*d. The real basis fields can scale that rotation but not
undo it, and the loop gain falls with its cosine, so the feedback path must
align the observation to well within a quarter turn at every carrier (a
rotation of 90 degrees stalls the loop). The response r is scaled by the
carrier's power and by the number of captures, and the basis table carries
the normalization that the loop needs.

The image estimate of a mirrored pair also holds the product of the two
carriers' own signals. It averages out for independently modulated carriers,
but two unmodulated tones on a pair bias it.

4.7 Load and settle
-------------------

In the load phase the shadow taps and shadow DC term are loaded into the
filter as in section 3.2, and EVENTS.LOADED is set. The settle phase then
waits SETTLE.CYCLES clk_qtr cycles, which must cover the filter latency and
the loop through predistortion and the feedback receiver, so that the next
capture measures the taps in force.

4.8 Abort
---------

A write to CARRIER_EN or to any FREQ register during phases 1 to 4 aborts the
estimate: nothing more is written to the frozen SRAMs, the response table or
the shadow taps, and EVENTS.ABORTED is set. If CTRL.RUN is 1 at the abort, a
new estimate follows with the configuration in force when it starts, even if
RUN is cleared meanwhile. It starts once a pass or freeze copy that was
running has drained, which takes at most 600 clk_qtr cycles. While it waits,
STATUS.BUSY is 1 and STATUS.PHASE is 0. In phases 5 and 6 the write takes effect
for the next estimate and the current one completes. An abort write that lands
in phase 4 after the merge has written the shadow taps leaves the new taps in
the shadow, without a load. Writes to the other
configuration registers take effect at the start of the next estimate.

5 Register ring
===============

5.1 Frames
----------

The ring is a daisy chain of nodes. A frame is a run of bytes with
``ring_in_valid`` at 1 on consecutive clk_ring cycles, and frames are
separated by at least one cycle with valid at 0. A request frame starts with
a header byte, followed by the 16-bit word address, high byte first, and for
a write by the 32-bit data, high byte first.

==== ==== ============================================
Byte Bits Request
==== ==== ============================================
0    7    0 (request)
0    6    1 for a write, 0 for a read
0    5:0  HOP, the number of nodes still to pass
1    7:0  address[15:8]
2    7:0  address[7:0]
3-6  7:0  write data[31:24] to data[7:0] (writes only)
==== ==== ============================================

A read request has 3 bytes and a write request 7. The node forwards, with a
latency of one clk_ring cycle, every response frame unchanged and every
request frame whose HOP is not 0 with HOP decreased by one. It executes a
request frame whose HOP is 0 and answers it with a 7-byte response frame.

==== ==== ======================================================
Byte Bits Response
==== ==== ======================================================
0    7    1 (response)
0    6    copy of the request's write bit
0    5:3  0
0    2:0  STATUS code
1-2  7:0  copy of the request's address; a byte that the request lacks is 0
3-6  7:0  read data[31:24] to data[7:0]; 0 for writes and errors
==== ==== ======================================================

The STATUS codes are:

==== ========= ==============================================================
Code Name      Meaning
==== ========= ==============================================================
0    OK        the access was done
1    ERR_ADDR  unmapped address, or a write to a read-only register
2    ERR_BUSY  the resource is in use (section 5.3); the access had no effect
3    ERR_RESET the core logic was in reset; the access had no effect
4    ERR_FRAME a request of the wrong length; no access
==== ========= ==============================================================

The response frame starts within 64 clk_ring cycles after the request's last
byte. The ring master keeps at most one request on the ring at a time. A
frame that reaches the node between the first byte of a request executed here
and the last byte of its response is dropped.

5.2 Resets and the ring
-----------------------

From the first rising clk_ring edge after ``rst_ring_n`` falls,
``ring_out_valid`` is 0 and frames are lost. Let e0 be the rising clk_ring
edge at which ``rst_ring_n`` is first seen high. Frames are accepted from e3
on. A frame whose first byte arrives before e3 has no effect, and is dropped or
answered with ERR_FRAME.

While ``rst_core_n`` is low, and for up to 60 ns after it rises, a request
executed here is answered with ERR_RESET. A request executed later is served
normally. A request counts from its last byte. A request that is waiting for
the core logic when ``rst_core_n`` falls is answered with ERR_RESET, unless it
has already written the basis table or the staging register (section 6), which
a core reset keeps. Such a write is answered with OK. The ring never hangs on
a core reset.

If ``rst_ring_n`` falls during an access, the access may or may not take
effect, and no other register changes.

5.3 Shared resources
--------------------

The estimator has priority over the ring for its SRAMs and the shadow taps.
A ring access that would meet the estimator is refused with ERR_BUSY, has no
effect, and can be repeated.

===================== =============================================
Resource              Ring access refused with ERR_BUSY
===================== =============================================
TAP[k], DC (writes)   while STATUS.BUSY or STATUS.LOAD_PENDING is 1
TAP_LOAD (writes)     while STATUS.BUSY or STATUS.LOAD_PENDING is 1
BASIS (reads, writes) in phase 4 (merge)
RESPONSE (reads)      in phase 4 (merge)
FROZEN (reads)        in phases 3 and 4 (freeze, merge)
===================== =============================================

Reads of the shadow taps and of every other register are never refused. A tap
load requested while one is pending is refused, so the shadow taps cannot
change between a load request and its completion.

6 Registers
===========

The registers are 32 bits wide, at 16-bit word addresses. Unused bits read
as 0 and are ignored on writes. The following table lists the map.

============= ============= ==== =======================================================
Address       Name          Type Fields (reset value)
============= ============= ==== =======================================================
0x0000        ID            RO   0x49514D43
0x0001        PARAMS        RO   [3:0] NUM_TAPS; [8:4] F, the basis field width
0x0002        CTRL          RW   [0] RUN (0)
0x0003        STATUS        RO   [0] BUSY; [1] LOAD_PENDING; [6:4] PHASE
0x0004        EVENTS        W1C  [0] DONE; [1] LOADED; [2] ABORTED; [3] CAPTURE_FAIL (0)
0x0005        COUNTS        RO   [15:0] ESTIMATES; [31:16] RESTARTS (0)
0x0008        CARRIER_EN    RW   [3:0] (0)
0x0009        LAGS          RW   [5:0] FIRST (0); [13:8] LAST (63)
0x000A        CAPTURES      RW   [3:0] COUNT, captures minus one (0)
0x000B        STEP          RW   [3:0] MU (4)
0x000C        SETTLE        RW   [15:0] CYCLES (256)
0x000D        RESTART_LIMIT      RW [7:0] COUNT (16)
0x0010-0x0013 FREQ[c]       RW   [15:0] (0)
0x0020-0x0025 TAP[k]        RW   [31:16] I, [15:0] Q of shadow tap k (0)
0x0028        DC            RW   [31:16] I, [15:0] Q of the shadow DC term (0)
0x0029        TAP_LOAD      RW   write [0]=1 requests a load; read [0] LOAD_PENDING
0x1000-0x10FF RESPONSE      RO   response table word {c, L}
0x2000-0x21FF BASIS         RW   basis table, two addresses per word
0x4000-0x47FF FROZEN        RO   frozen correlation words, eight addresses per word
============= ============= ==== =======================================================

TAP[k] exists for k below NUM_TAPS; the other TAP addresses are unmapped.

STATUS.BUSY is 1 from the start of an estimate until it completes, aborts or
fails, and while a new estimate waits after an abort (section 4.8). STATUS.LOAD_PENDING is 1 from a load request, by a TAP_LOAD write or the load phase, until the
filter has taken the taps. COUNTS.ESTIMATES counts completed estimates and
wraps. COUNTS.RESTARTS counts the restarts of the current or last capture and
stops at 65535. COUNTS.RESTARTS returns to 0 when a capture is armed. An
EVENTS bit is set by its event and cleared by writing 1 to it. EVENTS.LOADED
is set by the load phase of an estimate, not by a TAP_LOAD write.

Writing TAP_LOAD with bit 0 at 1 loads the shadow taps and the shadow DC term
into the filter (section 3.2). Reads of TAP[k] and DC return the shadow.

**Response table.** Address 0x1000 + {c[1:0], L[5:0]} reads ``{r_i, r_q}``.

**Basis table.** Word {c, L} of 64 bits has two addresses: 0x2000 + 2*{c, L}
for bits 31:0 and 0x2000 + 2*{c, L} + 1 for bits 63:32. A write to the low
address only stores the data in a staging register. A write to the high
address writes the whole word, with the staging register as bits 31:0. A read
of either address returns that half of the stored word. After power-up the
table is unknown and must be written before the first estimate.

**Frozen words.** Address 0x4000 + c*512 + L*8 + j reads bits 32j+31 to 32j
of frozen word L of carrier c. After power-up they are unknown.

7 Clocks and resets
===================

7.1 Clocks
----------

clk_half (562.5 MHz) and clk_qtr (281.25 MHz) are divided from clk_core on
the block. clk_ring is asynchronous to all of them. With ``test_mode`` at 1
every clock tree carries ``scan_clk`` and the dividers are held.

7.2 Reset behaviour
-------------------

``rst_core_n`` resets the filter, the estimator, the configuration and
status registers, the shadow and active taps, and the core end of the ring
handshake. It does not clear the SRAMs or the basis staging register. ``rst_ring_n`` resets only the ring
node and, through a synchronizer in each clock, both ends of the ring
handshake. Each reset is asserted asynchronously at its synchronizers and released synchronously
in each clock.

The flops take their reset on clock edges, so the outputs follow a reset at
the first rising edge of their clock after it is asserted. From the first
rising clk_core edge after ``rst_core_n`` falls, ``tx_out_valid`` is 0 and no
sample is taken from ``tx_in`` or ``obs_in``. Let e0 be the rising clk_core
edge at which ``rst_core_n`` is first seen high. Edges e0 to e3 take no
sample, and samples are accepted from e4 on. A core reset alone leaves the ring node
running (section 5.2). A ring reset alone leaves the transmit path and the
estimator running.

7.3 Minimum reset length
------------------------

Every clock must run during a reset. The minimum lengths follow from what
each reset must reach.

========== ============== ================================================
Reset      Minimum length Reached by the reset
========== ============== ================================================
rst_core_n 36 clk_core    two clk_ring edges at the ring end of the
           cycles (32 ns) handshake (up to 30 ns with the synchronizer);
                          the divided domains take their reset edges after
                          the release, since the dividers are held during
                          the reset and restart with it
rst_ring_n 3 clk_ring     two clk_ring edges at the ring node and two
           cycles (30 ns  clk_qtr edges at the core end of the handshake
           at 100 MHz)
========== ============== ================================================

The clock gates of the estimator are forced open while their domain is in
reset, so a group that was disabled when the reset came still sees its reset
edges.
