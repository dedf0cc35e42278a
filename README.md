# Nausori-IQMC

Nausori-IQMC is the transmit IQ-imbalance corrector of one transmit chain of a
multiband base-station radio, between crest-factor reduction and predistortion.
A correction filter adds a 3-tap complex FIR of the conjugated signal and a DC
term to a 16-bit I/Q stream at one sample per clk_core cycle (1.125 GHz),
without stalls. An estimator on divided clocks captures the transmit reference
and the feedback observation in SRAM, correlates them per carrier and lag,
and loads new taps on one clk_core edge. Configuration and status ride an
8-bit register ring. The block is one flat level, `iqmc`, in ASAP7 with 18
fakeram SRAMs, on an L-shaped outline whose northeast notch belongs to the
feedback receiver.

![Final layout](runs/r43_final.png)

The picture is the final layout of run r43, release 2.1: SRAMs by function,
standard cells coloured by unit, the notch hatched, pins by interface along
the edges. Release 2.0's final layout is `runs/r39_final.png`, and release
1.2's `runs/final.png` (r22).

Release 2.1 changes the ring node's answer to a basis write that a core
reset cuts short. ERR_RESET now always means that nothing was written, and a
write that the core stored is answered OK (r41). The interface specification
settles nine points that it left open, as the design behaves. Outline,
floorplan, constraints, limits and the rest of the function are those of
release 2.0. The layout was built again from synthesis (r42), and a flow
stage on the routed database, `13_clock_eco`, mends the two clock misses
that this layout had (r43).

Release 2.1 is signed off. On r43's layout, built at commit b89c36c,
`make signoff RECORD=1` gave SIGNOFF PASS and every own check passed, and
`signoff run signoff/iqmc.toml --release` gave SIGNOFF PASS (30 checks passed, the 16 recorded figures compared).
`signoff/pending` holds no row. Run r45 built the release again from an
empty folder at commit 161309a: its final DEF and every view equal r43's,
and its GDS differs only in the dates of its records. `make signoff` there gave SIGNOFF PASS (29 checks passed, the 16 recorded figures of `runs/signoff.csv` compared; lock not applicable outside this checkout), and every own check passed.
Release 2.0 is buildable by `make signoff`
in a checkout of commit b7947b1, and release 1.2 in one of 71333e4.

## Release 2.1

### Change

A core reset keeps the SRAMs and the basis staging register, so a basis
write that the core has stored outlives it, while ERR_RESET tells the ring
master that the access had no effect (interface specification, sections 5.1
and 7.2). In release 2.1 `iqmc_regs` toggles a store record on the clk_qtr
edge that writes the basis table or the staging register, and only the ring
reset clears it. When a core reset cuts an access short, the ring node reads
that record three clk_ring edges later and answers OK if it changed and
ERR_RESET if not. Nothing is issued to the merge or stored while the
handshake reset is asserted, so an access left half done when the dividers
stop is not stored at their restart.

The second bench's run `test=basis_reset` sweeps the fall of `rst_core_n`
from 0 to 125 ns after the last byte of a basis write, in 5 ns steps, with
the last byte in each eighth of the clk_qtr cycle, for each half, and reads
the word back after the reset. On release 2.0's RTL it fails where the
write was stored but answered ERR_RESET (r41, r44). Its run
`test=ring_in_core_reset` nests a ring reset in a core reset, with the
store record at 0 and at 1, and cuts a basis write soon after the release
short with a second core reset; it fails if the record's clear comes eight
clk_qtr edges later than it does, and passes with up to seven (r44). On
2.1's RTL both pass. Of the bad inputs in `tests/cases/gating_bench`, two
fail both runs and `store_clear_late.patch` fails the nested one. `make function`, the four-state runs
and the gearbox reset proof pass on the new RTL.

### Clock stage on the routed database

`flow/clock_eco.tcl` runs between the threshold swaps and the final
database, on the routed wires:

- An SRAM more than 72.4 ps ahead of its domain's latest register (76 ps
  with the constraints' derate) has the cells of its own clock branch taken
  to a slower threshold, nearest its pin first, while at least 10 ps of
  hold stays at its inputs. Threshold twins share outline and pins, so no
  wire changes. The tree stage places SRAM trees on estimated wires, and
  routed, the response-table SRAM came 18.5 ps earlier than that estimate.
  On r42's database this swapped four cells on the branches of the response
  table, `u_corr_frozen_0` and `u_corr_frozen_3`.
- A register clock pin over 60 ps of slew at SS gets a BUFx12 halfway along
  its leaf wire, and the registers left on that leaf get one at their
  centre. On r42's database this took the five capture registers at the far
  end of a 70 um clk_half leaf wire.

### Layout and sign-off (r43)

Run r42 built commit f912642 from an empty folder (record
`runs/r42_release_run.rst`). Run r43 merged the later commits into that
build's clone and ran `make signoff RECORD=1` at commit b89c36c, which
ran `13_clock_eco` and the stages after it; every earlier stage's inputs are
unchanged, so the stamps kept them (record `runs/r43_clock_eco.rst`). The
figures below come from that layout. Sign-off figures are those of `signoff
run signoff/iqmc.toml` with extracted parasitics, worst over both modes and
the SS, TT and FF corners, and the own checks ran on the same layout (`make
final-checks`).

`make signoff RECORD=1` gave SIGNOFF PASS (29 checks passed; frozen,
antenna, levels, faults and record not applicable) and wrote
`runs/signoff.csv`, and every own check on the final layout passed. `signoff
run signoff/iqmc.toml --release` on the same build gave SIGNOFF PASS (30 checks passed, the 16 recorded figures compared).

| Target | Required | Measured | Run |
|---|---|---|---|
| TX throughput | 1.0 sample per clk_core cycle | 1.0 | r43 sign-off, bench `test=workload` |
| TX in to TX out latency | at most 8 cycles | 6 | r43 sign-off, bench `test=workload` |
| Size | about 50,000 cells, 18 SRAMs | 50,710 cells after synthesis, 53,235 placed, 18 SRAMs | r43 sign-off |
| Outline | at most 55,553 um2 | 199.2 x 278.88 um, 55,553 um2, notch from (119.52, 139.44) um | r43 sign-off |
| Setup, every clock, mode and corner | slack of at least 0 | +49.5 ps (clk_core, func, SS, port `obs_in_data[28]`) | r43 sign-off |
| Hold, every mode and corner | slack of at least 0; +6 ps kept for the parent's flat timing | +6.4 ps (shift, FF); +7.3 ps in func (FF); +18.0 ps at SS | r43 sign-off |
| Utilization over the L | 52% to 54% | 53.8% | r43, `scripts/utilization.tcl` |
| Insertion delay at clk_core sinks, slow corner | at most 350 ps | 267 ps (func), 268 ps (shift) | r43, `scripts/clock_tree.tcl` |
| Insertion delay at divided-clock sinks | at most 420 ps | 372 ps (half), 406 ps (qtr) in func; 295 and 331 ps in shift | r43, `scripts/clock_tree.tcl` |
| Skew within each domain | at most 80 ps | 24 (core), 44 (half), 70 (qtr), 5 ps (ring) in both modes | r43, `scripts/clock_tree.tcl` |
| Clock slew at TT | at most 60 ps | 32.4 ps (`u_capture.replay_obs[15]`) | r43 sign-off |
| Signal slew at SS | at most 0.32 ns | no pin over (worst 0.267 ns) | r43 sign-off |
| Static IR drop | at most 3% per rail | 2.27% (VDD), 1.54% (VSS) | r43 sign-off |
| Power, workload at TT | none given | 75.7 mW (estimate) | r43 sign-off |
| DRC, routing, LVS | clean | DRC clean (stock-block classes only), 0 router markers, LVS clean | r43 sign-off |
| Final netlist against the RTL | proved | every compare point proved | r43 sign-off |
| SLVT share | at most 28% of cells | 7.9% | r43, `scripts/slvt_share.tcl` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30 and 18 of 20 by the locked bench; 30 of 30 and 19 of 20 with the second bench | r43 sign-off |
| Line and branch coverage | 90% | 99.1%, 98.4% | r43 sign-off |
| Scan | 16 chains, no domain mixed | 16 chains of 4,571 flops flush on the final netlist | r43, `scripts/scan_shift_sim.tcl` |
| Four-state run | no unknown control output after reset | none unknown | r43, `make check-fourstate` |
| Notch | no cell, wire or strap of the block | none | r43, `scripts/notch.tcl` |
| Register clock pins on a branch net | none (clock-tree stage) | none of 185 branch nets | r43, `scripts/clock_branches.tcl` |
| Liberty models against the block | within 3 ps | +1.97 ps (latest and earliest output, `tx_out_data[28]` at SS); every input arc within 0.01 ps | r43, `scripts/liberty_check.tcl` |

`make check-cases` ran on r43's final database, and each of its 24 bad
inputs failed on its own finding (r44). CI passed on a fresh clone of
7b11c6b with an empty HOME in 31 minutes.

### Open

- From global route on, each database of the empty-folder build r45
  differs from r43's in its bytes while the DEF written from it is equal;
  the difference was not traced (r45).
- The tree stage still places the clk_qtr SRAM trees from estimated wires,
  up to 18.5 ps early once routed; the clock stage mends the result on the
  routed database, not the estimate.
- `flow/clock_eco.tcl` repeats the lock, legalize and unlock loop of
  `flow/eco.tcl` and `flow/spares.tcl`. It was left as it is, since any
  change to the file runs the stage and the sign-off again.
- The second bench's reset runs measure the clk_qtr phase from the last
  rise of `rst_core_n`, not from the design's clk_qtr, and
  `test=ring_in_core_reset` holds the ring reset at its minimum of 30 ns,
  5 to 15 ns after the core reset falls (r44).
- `tests/cases/gating_bench` is run by hand, outside make and CI (r44).
- Every open item of release 2.0 below stands. Those measured on 2.0's
  layout (r36, r39) were not measured again on r43's.

## Release 2.0, targets and results

The figures below are those of release 2.0, from run r39 at commit b7947b1.
Sign-off figures are those of `signoff run signoff/iqmc.toml` on the final
layout, with extracted parasitics, worst over both modes and the SS, TT and
FF corners; the own checks ran on the same layout (`make final-checks`).

| Target | Required | Measured | Run |
|---|---|---|---|
| TX throughput | 1.0 sample per clk_core cycle | 1.0 | r39 sign-off, bench `test=workload` |
| TX in to TX out latency | at most 8 cycles | 6 | r39 sign-off, bench `test=workload` |
| Size | about 50,000 cells, 18 SRAMs | 50,528 cells after synthesis, 53,102 placed with 480 spare cells, 18 SRAMs | r39 sign-off |
| Outline | at most 55,553 um2 | 199.2 x 278.88 um, 55,553 um2, notch from (119.52, 139.44) um | r39 sign-off |
| Setup, every clock, mode and corner | slack of at least 0 | +52.2 ps (clk_core, func, SS, port `obs_in_data[29]`) | r39 sign-off |
| Hold, every mode and corner | slack of at least 0; +6 ps kept for the parent's flat timing | +6.7 ps (shift, FF); +7.5 ps in func (FF); +28.9 ps at SS; no endpoint under 6 ps | r39 sign-off |
| Utilization over the L | 52% to 54% | 53.8% | r39, `scripts/utilization.tcl` |
| Insertion delay at clk_core sinks, slow corner | at most 350 ps | 266 ps (func), 267 ps (shift) | r39, `scripts/clock_tree.tcl` |
| Insertion delay at divided-clock sinks | at most 420 ps | 361 ps (half), 385 ps (qtr) in func; 284 and 310 ps in shift | r39, `scripts/clock_tree.tcl` |
| Skew within each domain | at most 80 ps | 23 (core), 30 (half), 60 (qtr), 7 ps (ring) in both modes | r39, `scripts/clock_tree.tcl` |
| Clock slew at TT | at most 60 ps | 36.4 ps | r39 sign-off |
| Signal slew at SS | at most 0.32 ns | no pin over (worst 0.257 ns) | r39 sign-off |
| Static IR drop | at most 3% per rail | 2.27% (VDD), 1.54% (VSS) | r39 sign-off |
| Power, workload at TT | none given | 75.5 mW (estimate), of it 45.0 mW the 2.5 mW per SRAM that sign-off adds | r39 sign-off; split by `scripts/power_split.py` on r36 |
| DRC, routing, LVS | clean | DRC clean (stock-block classes only), 0 router markers, LVS clean | r39 sign-off |
| Final netlist against the RTL | proved | every compare point proved | r39 sign-off |
| SLVT share | at most 28% of cells | 8.4% | r39, `scripts/slvt_share.tcl` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30 and 18 of 20 by the locked bench; 30 of 30 and 19 of 20 with the second bench | r39 sign-off |
| Line and branch coverage | 90% | 99.2%, 98.5% | r39 sign-off |
| Scan | 16 chains, no domain mixed | 16 chains of 4,568 flops flush on the final netlist | r39, `scripts/scan_shift_sim.tcl` |
| Four-state run | no unknown control output after reset | none unknown | r39, `make check-fourstate` |
| Notch | no cell, wire or strap of the block | none | r39, `scripts/notch.tcl` |
| Register clock pins on a branch net | none (clock-tree stage) | none of 188 branch nets | r39, `scripts/clock_branches.tcl` |
| Liberty models against the block | within 3 ps | 2.10 ps (clock to output of `ring_out_data[0]` at SS, in both the max and the min model); every input arc within 0.01 ps | r39, `scripts/liberty_check.tcl` |

Release 2.0 is signed off. In run r39, `signoff run signoff/iqmc.toml
--record` gave SIGNOFF PASS (29 checks passed; frozen, antenna, levels,
faults and record not applicable, each with its reason) and wrote the 16
figures of `runs/signoff.csv`, equal to the committed ones. The release run
on the same build, `signoff run signoff/iqmc.toml --release`, gave SIGNOFF
PASS (30 checks passed, with the 16 recorded figures compared within
2%). Every own check on the final layout passes, and every one of the 23
bad inputs of the own checks fails on its own finding (`make check-cases` on
r39's build), the Liberty check's `driver_table_output` included, which
passed on release 1.2's layout. `signoff/pending` holds no row.

## Release 2.0, first part

The RTL of release 2.0 is frozen at commit efbfb12. Its estimator builds
every product on a Booth tree of the kit's full adders, shares one product
and one update path between I and Q in the merge, serves the merge and the
ring from one frozen word select, and gates the clocks of the ten clk_qtr
SRAMs and of the merge's arithmetic registers (unit partition, section 6).
The change and its review are in `doc/design_review.rst`, sections 5 and 6.
The outline is 199.2 um by 278.88 um, an L of 44,442 um2, derived from the
freeze's placed cell area (design specification, section 4.1). The floorplan
of record is commit 73f30cf (run r27).

| Figure | Release 1.2 | Release 2.0 | Run, commit |
|---|---|---|---|
| Cells after flat synthesis | 65,528 | 50,546 | r25, efbfb12 |
| Channelizer, correlator, merge (hierarchical count; aims 13,500, 9,000, 9,000) | 21,257, 12,658, 15,016 | 16,649, 10,132, 9,461 | r23, r25, efbfb12 |
| The same, flat, by the registers each cell feeds | 19,636, 10,797, 14,286 | 15,424, 5,762, 8,524 | r25, efbfb12 |
| Outline | 208 x 291.2 um, 60,570 um2 | 199.2 x 278.88 um, 55,553 um2 | r26, r27 |
| Utilization over the L, placed | 51.9% | 52.5% | r27, 73f30cf |
| Placed setup at SS, worst of clk_core, clk_half, clk_qtr | +37.3, +258.2, +422.4 ps | +119.1, +190.1, +518.2 ps | r27, 73f30cf |
| Live SRAM buses at global placement | 95,069 um, 377 uW | 67,739 um, 347 uW | r27, 73f30cf (estimate) |
| Flow's global route with clock trees and hold buffers | no overflow after 9 extra iterations | no overflow after 16, 744,254 um | r22; r27, 73f30cf |
| Locked bench, coverage, mutants on the RTL | pass | pass: 99.2% lines, 98.5% branches, 27 of 30 and 18 of 20 mutants by the locked bench, 30 of 30 and 19 of 20 with the second bench | r25, efbfb12; r29; CI |
| Workload power at TT (estimate) | 84.8 mW (r24 splits it) | 75.8 mW on the first route, not signed off | r24; r30, 217b114 |

Closed in this part: the cell count per register group of release 1.2 (r23),
its power split (r24), the specification change and its review, the RTL and
its second bench (`tb/iqmc_gating_tb.sv`, in CI through sign-off's coverage
and mutants), the four-state run after shift (`make check-fourstate-shift`,
in CI), the product unit test (`make check-products`), the freeze (r25), the
outline, the floorplan and the placement (r26, with the channels' pin-edge
keep-outs in r27), synthesis on one Yosys thread, which gives the
freeze's netlist every time where the default thread count did not (r28),
and the second bench's monitors of every clock gate and SRAM clock, which
catch the freeze's three surviving mutants (r29).

Open in this part:

- The three units stay above their aims in the hierarchical count (by
  3,149, 1,132 and 461 cells), which keeps each kit full adder and half
  adder as a module of its own, and by 1,633, 640 and 331 cells when only
  modules above 100 gate equivalents are kept (`make synth-units-keep`);
  flat, the correlator and the merge are below their aims and the block 3%
  above 49,000 (r25). The channelizer's eight products and two sine tables
  alone hold about 13,000 cells.
- The correlator's accumulators are placed at the foot of the west column,
  not beside its middle; only its live word select moved into the channels.
  A placement region for them diverged (r26) because the global placer
  charges a region with every placement blockage of the die, which left it
  no free area (r37). Set in rows beside the two middle live macros instead,
  they shortened the live write bus by 6.6% and lengthened the read bus by
  18% (0.9% in all), and the flow does not take that placement (r37).
- Mutant 97 of the control draw (the gearbox's `arm_q` reset to 1)
  survives both benches. It is proved equal to the RTL at the gearbox's
  outputs, and so at every port, in func and in scan mode from a start of
  zeros (`make check-gearbox-proof`, r32, r40), so no test can kill it. The
  locked bench alone leaves mutants 20, 23 and 26 of the draw `all` and 97
  and 108 of the draw `control`; the second bench's clock monitors catch
  all but 97. Of the second bench's own mutants, unregistered merge fields
  alone survive every run, since no port or bound monitor can see them; the
  locked bench alone, which cannot take a new test, misses the merge gate's
  merge_start term once the RTL's assertion is taken out (r25, r32).
- The capture SRAMs keep their ungated clk_half, since the capture unit is
  outside this change; their clock pins drew 12.1 mW of release 1.2's
  power, of which gating to their enabled cycles would leave about 2.3 mW
  (r24, estimate).
- Clock trees, routing, sign-off and the release of 2.0 are the second part.
  The section below gives its first route.

## Release 2.0, second part

### First route (r30)

Run r30 took the r27 placement through the project's route stages and
`make signoff`, with the flow of commit 217b114. The final layout has no
router marker, and sign-off passed every check but three (SIGNOFF FAIL:
electrical, rebuilt, record). That layout is not signed off, and its final
picture is `runs/r30_final.png`.

| Figure | Release 1.2 (r22) | Release 2.0 (r30) |
|---|---|---|
| Setup, worst over modes and corners | +24.4 ps | +79.3 ps |
| Hold, worst over modes and corners | +6.2 ps | +4.6 ps |
| Workload power at TT (estimate) | 84.8 mW | 75.8 mW |
| Cells placed, cell area | 71,324, 9,106.5 um2 | 57,170, 7,531.1 um2 |
| Utilization over the L, final | 53.2% | 54.5% |
| clk_qtr insertion and skew at SS | 407 ps, 40 ps (measured again in r30) | 466 ps, 88 ps |
| Routed wire | 718,031 um | 631,650 um |

### Causes found and fixed

Each fix below is in the flow from commit 1cf2428 on. The records give the
figures before and after.

| Miss in r30 | Cause | Fix | Record |
|---|---|---|---|
| clk_qtr 466 ps, 88 ps skew | The tree stage estimated the gated SRAM branches as signal nets, and every clock wire at 0.172 fF/um where the routed trees hold 0.139 | Clock nets marked as such, calibrated clock wire estimate | r35 |
| Hold buffers, 5,170 | Crossings from the core and half trees into clk_qtr, the SRAMs' 50 ps input hold with their clocks late, the ring tree 250 ps ahead of clk_qtr in shift | SRAMs of clk_qtr clocked 35 ps before their registers, ring tree level with clk_qtr from its mux, delay cells freed for hold repair | r33, r35 |
| 196 pins over the slew limit | One tie cell for each constant, across the die | A tie cell for each constant pin before placement | r35 |
| Utilization 54.5% | Hold buffers above, and 292 of 648 nets repaired at the global route for its 30% slew margin alone | 20% margin, the ECO repairing slew on the extraction | r33 |
| ECO route stopped twice on DRT-1231 | Wires cut by a router worker on a pin's strap away from its access points | Such nets lose their wires before the ECO's route | r34 |

At the tree stage on the same placement, the fixes took clk_qtr from 447 to
476 ps (r30's stage) to 342 to 393 ps in func, the total func hold slack at
FF before repair from -30.9 ns on 1,112 endpoints to -8.1 ns on 596, and
the first hold sessions from 4,078 buffers to 1,038 (r35, r36).

### Release run (r39)

Run r36 built the fixed flow from an empty folder at commit 1cf2428 and
passed every check but the project's own list of open items, which was then
out of date (record `runs/r36_release_build.rst`). Its views and sign-off
record were committed and the list emptied (f0bcb63). Run r39 is the release
run of record: one `make signoff RECORD=1` from an empty folder at commit
b7947b1, then `signoff run --release` on the same build, both SIGNOFF PASS
(record `runs/r39_release_run.rst`). Its final DEF equals r36's byte for
byte, so r36's figures and tables hold for the release.

| Figure | Limit | r30 | r39 |
|---|---|---|---|
| Setup, worst over modes and corners | 0 | +79.3 ps | +52.2 ps |
| Hold, worst; func at FF | +6 ps | +4.6 ps; +7.6 ps | +6.7 ps (shift, FF); +7.5 ps |
| Pins over the slew limit at SS | 0 | 196 | 0 |
| clk_qtr insertion and skew, func | 420 ps, 80 ps | 466 ps, 88 ps | 385 ps, 60 ps |
| clk_qtr insertion and skew, shift | 420 ps, 80 ps | not measured | 310 ps, 60 ps |
| clk_core, clk_half insertion, func | 350 ps, 420 ps | 263 ps, 360 ps | 266 ps, 361 ps |
| Utilization over the L | 52% to 54% | 54.5% | 53.8% |
| Cells placed, cell area | | 57,170, 7,531.1 um2 | 53,102, 7,225.5 um2 |
| Hold buffers | | 5,170 | 1,512 |
| Static IR drop, worst rail | 3% | 2.27% | 2.27% (VDD) |
| SLVT share | 28% | | 8.4% |
| Workload power at TT (estimate) | | 75.8 mW | 75.5 mW |
| ECO route | | 69 min, 3 attempts | 31 min, 1 attempt (26 min in r36) |

The tree stage's estimate of every domain's insertion agreed with the
routed figure within 13 ps, and its estimate of clk_qtr's earliest sinks,
the SRAMs, was 16.6 ps (func) and 20.2 ps (shift) late (r36, r39). The
worst setup path is the port `obs_in_data[29]`, where the tree stage's hold
repair put two HB4xp67 delay cells whose last one drives the 33 um wire to
the gearbox register. That path has +81 ps of hold at FF and lost 123 ps of
setup at SS against r30's five BUFx2 (r39).

### Also closed

- Control mutant 97 (the gearbox's `arm_q` reset to 1) is proved equal to
  the RTL at the gearbox's outputs in every cycle, in func and in scan mode,
  from a start of zeros, by PDR with the configuration coming from the
  register file and the ring node (`make check-gearbox-proof`, in CI, r40,
  after b7947b1). No test can kill it at the ports.
- The second bench's reset and idle checks end at the design's acceptance of
  the first ring request after a release, not at the bench's call, and a new
  check catches a refused ring read reaching its macro (r32).
- The power split of 2.0 by group (`scripts/power_split.py`, r31 on r30,
  and on r36 in `doc/release.rst`): 75.5 mW against 84.8 mW, of which
  7.55 mW is saved in the clock pins of the ten gated clk_qtr SRAMs
  (estimate).
- The global route's slew misses of the release layout by driver, fanout,
  length and place (r39).
- The Liberty check's bad input `driver_table_output`, listed since release
  1.2 because it passed, fails on its own finding on the release layout, so
  every bad input of the own checks fails (r39).

### Open

- The tree stage's estimate of clk_qtr's SRAM branches is 16.6 ps (func)
  and 20.2 ps (shift) late against the routed figure, over the 15 ps aimed
  at (r36, r39).
- The global route repairs hold with both corners in one mode, where the
  divided clocks read about 60 ps late at FF, and 145 of its 298 hold paths
  were crossings already repaired (r36, r38). One mode a corner gives the
  single-corner latencies (r38), and the flow does not use it yet.
- The crossings from clk_core and clk_half into clk_qtr still take 90 hold
  buffers at the tree stage, since the divided trees start after their
  dividers (r36).
- The max models have no func arc for `scan_out[6]` to `scan_out[14]`,
  whose chains end on clk_half and clk_qtr (r38).
- Of the second bench's own survivors, unregistered merge fields alone
  survive every run, since no port or bound monitor reaches them before
  the frozen macro is read (r32).
- With `test_mode` at 1 and `scan_en` at 0, a state that the specification
  does not define, two valid pairs in a row fire the gearbox's held-word
  assertion, since `half_first` stays low with the dividers held. No bench
  runs traffic in that state (r40).
- The capture SRAMs' ungated clock pins draw 12.09 mW of the 75.5 mW
  (r31, r36, estimate).
- The correlator's accumulators stay at the foot of the west column; the
  best placement beside the live macros gained 0.9% of bus length (r37).
- `12_hold_fast` prints the resizer's estimate of its new nets, +10.0 ps,
  which no session on its database reproduces (r38).
- The global route's slew repair still buffers 356 nets, most of them 100
  to 200 um long in the west column between the SRAMs, whose placement
  estimate is about half their routed slew (r39).

## Release 1.2

Release 1.2 is the r22 build of commit 71333e4, made and signed off there
by one `make signoff RECORD=1` from an empty folder; the commit that adds
its record, `runs/signoff.csv` and these figures changes only documents and
`runs/`. It holds the RTL, testbench, constraints, flow, sign-off
configuration, the committed views in `views/` (LEF, pin order, a max and a
min Liberty model at SS, TT and FF, SDC per mode) and the documents in
`doc/`. GDS, final netlist and SPEF are built by `make views`. It is a
respin of the flow on the RTL, outline and floorplan of release 1.1, which
it replaces. What it contains, its figures against every target and what
was not run or checked are in `doc/release.rst`.

### Figures of release 1.2

The figures below are those of release 1.2, whose RTL was frozen at commit
50ed830. They come from run r22
(record `runs/r22_clean_signoff.rst`, release notes `doc/release.rst`): one
uninterrupted `make signoff RECORD=1` at commit 71333e4 in a new clone with
no `build/` built every stage and the views, ran `signoff run
signoff/iqmc.toml`, the own checks (`make final-checks`) and the worst-path
report, and exited 0; `signoff run --release` followed on the same build.
Its final layout equals that of run r20 (record `runs/r20_release_build.rst`),
the respin's first build, byte for byte. Sign-off figures are those of
`signoff run signoff/iqmc.toml` on the final layout, with extracted
parasitics, worst over both modes and the SS, TT and FF corners; the own
checks ran on the same layout (`make final-checks`).

| Target | Required | Measured | Run |
|---|---|---|---|
| TX throughput | 1.0 sample per clk_core cycle | 1.0 | r22 sign-off, bench `test=workload` |
| TX in to TX out latency | at most 8 cycles | 6 | r22 sign-off, bench `test=workload` |
| Size | about 50,000 cells, 18 SRAMs | 65,528 cells after synthesis, 71,324 placed with 648 spare cells (NUM_TAPS = 3), 18 SRAMs | r22 |
| Outline | at most 60,570 um2 | 208 x 291.2 um, 60,570 um2 | r22 sign-off |
| Setup, every clock, mode and corner | slack of at least 0 | +24.4 ps (clk_core, func, SS, the filter's tap sum) | r22 sign-off |
| Hold, every mode and corner | slack of at least 0 | +6.2 ps (shift, FF); +9.4 ps in func (FF); no endpoint under 6 ps in either mode at SS, TT or FF | r22 sign-off |
| Utilization over the L | 53% at RTL freeze | 53.2% on the final layout | r22, `scripts/utilization.tcl` |
| Insertion delay at clk_core sinks, slow corner | at most 350 ps | 271 ps (func), 273 ps (shift) | r22 layout, `scripts/clock_tree.tcl` as corrected in r30 |
| Insertion delay at divided-clock sinks | at most 420 ps | 364 ps (half), 407 ps (qtr) in func; 288 and 334 ps in shift | r22 layout, `scripts/clock_tree.tcl` as corrected in r30 |
| Skew within each domain | at most 80 ps | 22 (core), 33 (half), 40 (qtr), 5 ps (ring) | r22 layout, `scripts/clock_tree.tcl` as corrected in r30 |
| Clock slew at TT | at most 60 ps | 41.0 ps | r22 sign-off |
| Signal slew at SS | at most 0.32 ns | no pin over (worst 0.256 ns) | r22 sign-off |
| Static IR drop | at most 3% per rail | 1.81% (VDD), 1.79% (VSS), both at a capture SRAM's supply pins | r22 sign-off |
| Power, workload at TT | none given | 84.8 mW, of it 67.0 mW SRAMs: 45.0 mW the 2.5 mW per SRAM that sign-off adds, 22.0 mW fakeram Liberty (r24) | r22 sign-off |
| DRC, routing, LVS | clean | DRC clean (stock-block classes only), 0 router markers, no short | r22 sign-off |
| Final netlist against the RTL | proved | every register, output and macro input proved equal, none left to random cycles | r22 sign-off |
| SLVT share | at most 28% of cells | 12.4% | r22, `scripts/slvt_share.tcl` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | r22 sign-off |
| Line and branch coverage | 90% | 99.8%, 99.2% | r22 sign-off |
| Scan | 16 chains, no domain mixed | 16 chains of 4,604 flops flush on the final netlist | r22, `scripts/scan_shift_sim.tcl` |
| Four-state run | no unknown control output after reset | none unknown | r22, `make check-fourstate` |
| Notch | no cell, wire or strap of the block | none | r22, `scripts/notch.tcl` |
| Register clock pins on a branch net | none (clock-tree stage) | none of 159 branch nets | r22, `scripts/clock_branches.tcl` |
| Liberty models against the block | within 3 ps | 1.77 ps (clock to output of `ring_out_valid` at SS, in both the max and the min model, at the SDC's 5 fF); every input arc within 0.01 ps | r22, `scripts/liberty_check.tcl` |

Release 1.2 is signed off. In run r22, `signoff run signoff/iqmc.toml
--record` gave SIGNOFF PASS (28 checks passed; lock, frozen, antenna, levels,
faults and record not applicable, each with its reason) and wrote the 16
figures of `runs/signoff.csv`. The release run on the same build,
`signoff run signoff/iqmc.toml --release`, gave SIGNOFF PASS (29
checks passed, with the 16 recorded figures compared within 2%). Every own
check on the final layout passes, every bad input of the own checks but one
fails on its own finding (see Open), and `signoff/pending` holds no row.
The commits from 71333e4 to d177982 change only documents and `runs/`; the
later ones hold release 2.0.

### Status of release 1.2

Closed:

- Specification (`doc/`): design specification, interface specification with
  bit-exact arithmetic and the outcome of every conflict on a shared
  resource, unit partition, integration notes, release notes and the review
  table.
- Bit-exact reference model (`model/`) with its self-tests, and the bench
  cases it generates (`tests/cases/`).
- RTL of every unit and all 18 SRAM wrappers and models, frozen for release
  1.2 at commit 50ed830. A later change to `rtl/` needs a reason from a
  report, a review or a failing test; the release 2.0 freeze (efbfb12)
  changes the estimator with such reasons (r25).
- Self-checking testbench (`tb/`), eleven runs, all passing on the RTL and on
  the synthesized and final netlists; mutants and coverage run in CI.
- Outline of 208 um by 291.2 um, 53.2% over the L on the final layout,
  pins on their tracks, macros placed by query.
- Clock trees built from the root, with SLVT trees and SRAM trees balanced
  with their domains; insertion delay, skew and clock slew meet their targets
  in both modes on the routed layout. The tree builder hangs a register that
  sink clustering leaves alone straight on the branch net; the clock-tree
  stage moves it to the nearest leaf and fails if one remains, and the own
  check `clock_branches` finds none on the final layout (r22). The post-route
  stage that moved such pins is gone.
- Hold is repaired one corner and mode a session after the clock tree and
  before the ECO, and last in the global route's session (r20 record).
- The clock-tree stage runs on one thread, so that its placement repeats,
  and the synthesis stamp names no path of the checkout. Run r22, in another
  clone and folder, rebuilt every database of r20's first build byte for
  byte but the global route's, which has every cell, place, connection and
  guide the same, and its final DEF and views equal r20's.
- Synthesis keeps the RTL's state codes (`-nofsm`) and its registers
  (`-nordff`), so the final netlist's registers are the RTL's, and the RTL
  check proves every compare point (r22).
- Scan: 16 single-domain chains, flushed by the project's scan-shift
  simulation on the final layout.
- Signal slew: the ECO stage reroutes only the nets it changes, and no pin is
  over the limit (r22).
- Static IR drop: cell rows stop at least half a row short of the notch, so
  every rail under the notch has its via to the M5 straps (design
  specification, section 4.4).
- Setup and hold in both modes at every corner, with hold at least +6 ps
  (r22).
- Spare cells: 648 tied-off gates in 54 groups over the filter and the
  estimator, placed by query in the stage `8_spares`
  (`doc/integration.rst`, section 9).
- Views: `make views` builds GDS, LEF (obstructions over the L only),
  netlist, SPEF per corner, SDC per mode, the pin order and a max and a min
  Liberty model at SS, TT and FF, each corner written in a session of its
  own. The max models' clock-to-output tables hold the block's latest
  arrival and the min models' its earliest, so that a parent that reads both
  (`read_liberty -max` and `-min`) checks hold on the earliest arrival. The
  LEF, pin order, Liberty models and SDC are committed in `views/`, and
  sign-off proves them equal to the ones built. The project's Liberty check
  compares every port arc of both models with the block's own timing (r22).
- Each run record names the worst path of every clock in each mode
  (`make worst-paths`).
- Integration notes (`doc/integration.rst`) for the parent, and release 1.2
  (`doc/release.rst`).

Open:

- The global route repairs hold with both corners loaded. A session of its
  own at one corner could not route its buffers (its incremental route
  stopped with `GRT-0116`, where the stage's own route had needed nine extra
  iterations), so 1,063 of the 4,004 hold buffers come from a repair that
  reads clk_qtr hold about 10 ps worse than sign-off does (r20 record).
- Two stages print a timing figure that a new session on their saved
  database does not reproduce. `9_cts` prints clk_core hold -61.4 ps where a
  new session reads -64.6 ps: the input budgets take their reference
  register by mean arrival when the constraints are read, which the stage
  does before its last repair and placement, and a new session before any
  parasitics. `12_hold_fast` prints 10.0 ps where a new session reads
  9.0 ps, since the nets it changed keep the resizer's estimates; reading the
  extraction again before the figure would give 9.0 ps. Every other stage's
  printed figures were reproduced in a new session on its database (r20
  record; r22's databases are the same).
- The Liberty check's bad input `driver_table_output`, which takes 3.6 ps
  off the SS, TT and FF tables of `ring_out_data[4]` (the error of
  `write_timing_model`'s table on r16), no longer fails: on the release
  layout the max model's arc stands 1.4 ps after the block's at SS, so the
  case leaves it 2.2 ps early, inside the 3 ps margin. Every other bad input
  (19) fails on its own finding (`make check-cases`, r20 and r22), so the
  target fails.
- The max Liberty models' func-mode arcs of `scan_out[0]` to `scan_out[5]`
  and `scan_out[15]` leave out the clock insertion, since the func
  constraints bound `scan_out` by a `set_max_delay` that ignores clock
  latency (`doc/integration.rst`, section 10).
- The ECO's route restart after DRT-1231 is capped at 8 passes and leaves the
  rest to `12_reroute`; no run since r15 hit DRT-1231, so the cap was not
  exercised.
- The block is about 30% over its planned size at the smallest allowed
  NUM_TAPS (r01).
- Mutant survivors 20, 94 and 100 of the default draw and 3, 8, 99 and 105 of
  the second draw cannot be seen at the ports in a zero-delay simulation
  (r02).
- The Liberty check once reported 75 setup arcs missing in a slow-corner
  session on r12's layout, and passed when run again on the same files; the
  cause was not found.

## Tools

The project needs the installed `signoff` command (its sign-off), and
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), SymbiYosys
(`sby`, for the gearbox reset proof), KLayout, Verilator, Icarus Verilog and
Python 3 with the ASAP7 platform of the flow.
The environment's `FLOW_HOME` names the flow's folder
(`/opt/orfs/flow` on the build machine); the own checks read it. The
environment's `PYTHON_EXE` names a Python with the `klayout` module, which
draws the layout picture in `make route`.
The Makefile runs every Yosys of the build on one thread
(`YOSYS_MAX_THREADS=1`): with Yosys 0.69's threaded opt_clean, some runs of
this design's synthesis crashed and some ended with another netlist (r28).
Only a run of `signoff run signoff/iqmc.toml` that ends in SIGNOFF PASS signs
the design off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/iqmc.toml --only lock,design,bench,coverage,mutants`, the four-state runs from reset and after shift, the flow through global placement with its checks, `signoff run --early` on the placed database, `scripts/check_placed.tcl`, the placed-design check's bad inputs, the power split's bad inputs and the gearbox reset proof with its bad inputs |
| `make model` | reference model self-tests and regeneration of `tests/cases/` |
| `make bench`, `make function` | sign-off of the bench on the RTL; with coverage and mutants as CI runs them |
| `make place` | synthesis and the project's stages through detailed placement into `build/iqmc/` |
| `make route` | clock trees, global and detailed routing, fill, GDS and the layout picture |
| `make views` | hand-off views in `build/views/`: GDS, LEF, max and min Liberty and SPEF at SS, TT and FF, netlist, SDC per mode, pin order |
| `make views-commit` | copies the built LEF, pin order, Liberty models (max and min) and SDC into `views/` |
| `make signoff` | rebuilds what is missing through GDS and the views, then runs `signoff run signoff/iqmc.toml`, the own checks on the final layout (`make final-checks`) and the worst-path report (`make worst-paths`); `RECORD=1` renews `runs/signoff.csv` |
| `make checks`, `make check-cases`, `make check-placed-cases` | the own checks alone, and their bad inputs, each of which must fail |
| `make check-products` | the product module against exact arithmetic in its three shapes (about 7 minutes) |
| `make check-gearbox-proof` | the proof that control mutant 97 equals the RTL at the gearbox's outputs in func and in scan mode, and its bad inputs, each of which must be refuted |
| `make power-split POWER_FOLDER=...` | workload power of a sign-off folder by group |
| `make synth-units` | the hierarchical synthesis, its count per unit and the estimator's count per register group |
| `scripts/synth_repeat.sh coarse\|whole RUNS [THREADS]` | repeats a part of synthesis on the built one and reports each run's exit and netlist |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, units, integration notes, review table |
| `rtl/` | RTL; `rtl/cells/` kit-cell wrappers, `rtl/mem/` SRAM wrappers, `rtl/models/` SRAM simulation models |
| `tb/` | top-level testbench, the second bench of the estimator change, the four-state benches and the product unit test |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC per mode |
| `flow/` | ORFS synthesis settings, the project's Tcl stages, pin order |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `views/` | committed hand-off views of the final layout, each with its generator's line |
| `tests/cases/` | test inputs written by the project |
| `runs/` | table of runs and their records |
