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

![Final layout](runs/final.png)

The picture is the final layout of run r18, release 1.1 (built from an
empty folder at commit f60f78c; the same layout as r16 and r17): SRAMs by
function, standard cells coloured by unit,
the notch hatched, pins by interface along the edges. The routed wire
picture of the same layout is `runs/routed.png`.

## Targets and results

The RTL is frozen at commit 50ed830. The figures below come from run r18
(record `runs/r18_uninterrupted_signoff.rst`, release notes
`doc/release.rst`): one uninterrupted `make signoff RECORD=1` at commit
f60f78c in a new clone with an empty `build/` built every stage and the
views, ran sign-off, the own checks and the worst-path report, and exited
0; `signoff run signoff/iqmc.toml --release` followed on the same build.
Sign-off figures are those of `signoff run signoff/iqmc.toml` on the final
layout, with extracted parasitics, worst over both modes and the SS, TT and
FF corners; the own checks ran on the same layout (`make final-checks`).
r18 rebuilt the layout of r16 and r17 exactly (final DEF and netlist equal
byte for byte), and every figure below is the same as theirs.

| Target | Required | Measured | Run |
|---|---|---|---|
| TX throughput | 1.0 sample per clk_core cycle | 1.0 | r18 sign-off, bench `test=workload` |
| TX in to TX out latency | at most 8 cycles | 6 | r18 sign-off, bench `test=workload` |
| Size | about 50,000 cells, 18 SRAMs | 64,722 cells after synthesis, 70,600 placed with 648 spare cells (NUM_TAPS = 3), 18 SRAMs | r18 |
| Outline | at most 60,570 um2 | 208 x 291.2 um, 60,570 um2 | r18 sign-off |
| Setup, every clock, mode and corner | slack of at least 0 | +12.7 ps (clk_core, func, SS, the filter's tap sum) | r18 sign-off |
| Hold, every mode and corner | slack of at least 0 | +0.07 ps (shift, FF); +5.7 ps in func (FF) | r18 sign-off |
| Utilization over the L | 53% at RTL freeze | 53.1% on the final layout | r18, `scripts/utilization.tcl` |
| Insertion delay at clk_core sinks, slow corner | at most 350 ps | 218 ps (func), 211 ps (shift) | r18, `scripts/clock_tree.tcl` |
| Insertion delay at divided-clock sinks | at most 420 ps | 300 ps (half), 355 ps (qtr) in func; 217 and 274 ps in shift | r18, `scripts/clock_tree.tcl` |
| Skew within each domain | at most 80 ps | 54 (core), 37 (half), 67 (qtr), 2 ps (ring) | r18, `scripts/clock_tree.tcl` |
| Clock slew at TT | at most 60 ps | 38.5 ps | r18 sign-off |
| Signal slew at SS | at most 0.32 ns | no pin over | r18 sign-off |
| Static IR drop | at most 3% per rail | 1.81% (VDD), 1.79% (VSS), both at a capture SRAM's supply pins | r18 sign-off |
| Power, workload at TT | none given | 84.9 mW (67.0 mW of it the SRAMs' allowance) | r18 sign-off |
| DRC, routing, LVS | clean | DRC clean (stock-block classes only), 0 router markers, no short | r18 sign-off |
| Final netlist against the RTL | proved | every register proved or simulated equal, with the sequencer's state listed as moved by synthesis | r18 sign-off |
| SLVT share | at most 28% of cells | 11.2% | r18, `scripts/slvt_share.tcl` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | r18 sign-off, CI |
| Line and branch coverage | 90% | 99.8%, 99.2% | r18 sign-off, CI |
| Scan | 16 chains, no domain mixed | 16 chains of 4,609 flops flush on the final netlist | r18, `scripts/scan_shift_sim.tcl` |
| Four-state run | no unknown control output after reset | none unknown | r18, `make check-fourstate`, CI |
| Notch | no cell, wire or strap of the block | none | r18, `scripts/notch.tcl` |
| Liberty models against the block | within 3 ps | 1.09 ps (clock to output of `ring_out_data[0]` at SS, at the SDC's 5 fF); every input arc within 0.01 ps | r18, `scripts/liberty_check.tcl` |

The block is **signed off**: at f60f78c, one uninterrupted `make signoff
RECORD=1` from an empty `build/` exits 0 with SIGNOFF PASS (28 checks passed;
lock, frozen, antenna, levels, faults and record not applicable, each with
its reason; lock passes in the project's own checkout) and every own check
on the final layout passing, with `signoff/pending` and `tb/pending` empty.
`signoff run --release` on the same build gives SIGNOFF PASS, 29 checks
passed with the 18 recorded figures compared. The commits after f60f78c
change only documents and `runs/`. The worst hold slack, +0.07 ps in shift
mode at FF, is thin (see Open).

## Release 1.1

Release 1.1 is the r17 build, signed off at commit 53db3cb and built and
signed off again in one uninterrupted `make signoff` from an empty folder
at f60f78c (r18, the same layout and views), with the release notes and
the figures of this README added in the commit that first names release 1.1
here: RTL, testbench, constraints, flow, sign-off configuration, the
committed views in `views/` (LEF, pin order, Liberty at SS, TT and FF, SDC
per mode) and the documents in `doc/`. GDS, final netlist and SPEF are built
by `make views`. It replaces release 1.0 (the same layout, with
clock-to-output tables that missed the Liberty check by 0.58 ps). What it
contains, its figures against every target and what was not run or checked
are in `doc/release.rst`.

## Status

Closed:

- Specification (`doc/`): design specification, interface specification with
  bit-exact arithmetic and the outcome of every conflict on a shared
  resource, unit partition, integration notes, release notes and the review
  table.
- Bit-exact reference model (`model/`) with its self-tests, and the bench
  cases it generates (`tests/cases/`).
- RTL of every unit and all 18 SRAM wrappers and models, frozen at commit
  50ed830. From then on, a change to `rtl/` needs a reason from a report, a
  review or a failing test; none was made.
- Self-checking testbench (`tb/`), eleven runs, all passing on the RTL and on
  the synthesized and final netlists; mutants and coverage run in CI.
- Outline of 208 um by 291.2 um, 53.1% over the L on the final layout, pins
  on their tracks, macros placed by query.
- Clock trees built from the root, with SLVT trees and SRAM trees balanced
  with their domains; insertion delay, skew and clock slew meet their targets
  in both modes on the routed layout. The stage `13_clock_sinks` moves a
  register clock pin that the clock-tree stage left on a branch of a tree to
  a leaf buffer and routes its nets again (r16: one pin, 84.5 ps of clock
  slew at TT before, 38.5 ps worst after).
- Scan: 16 single-domain chains, flushed by the project's scan-shift
  simulation on the final layout.
- Synthesis keeps the RTL's state codes (`-nofsm`), and the sequencer's
  state is listed under `[[retimed]]`, because synthesis registers its
  status-phase decode. The RTL check passes, with 610 of 16,565 compare
  points resting on random cycles (r16, and the same in r17 and r18).
- Signal slew: the ECO stage reroutes only the nets it changes (r13), and the
  global route repeats its slew repair after timing repair; no pin is over
  the limit (r18).
- Static IR drop: cell rows stop at least half a row short of the notch, so
  every rail under the notch has its via to the M5 straps. The foot's top rail
  had none in r15 (3.25%); r18 reads 1.81% on VDD and 1.79% on VSS, both at a
  capture SRAM (design specification, section 4.4).
- Setup and hold in both modes at every corner (r18).
- Spare cells: 648 tied-off gates in 54 groups over the filter and the
  estimator, placed by query in the stage `8_spares`
  (`doc/integration.rst`, section 9).
- Views: `make views` builds GDS, LEF (obstructions over the L only),
  netlist, SPEF per corner, SDC per mode, the pin order and a Liberty model
  at SS, TT and FF, each written in a session with its corner alone. The LEF,
  pin order, Liberty models and SDC are committed in `views/`, and sign-off
  proves them equal to the ones built. The models' clock-to-output tables
  are the block's own arrival and slew at each load of their axis, since
  `write_timing_model`'s tables leave out the wire from driver to pin. The
  project's Liberty check compares every port arc with the block's own
  timing and passes within 1.09 ps at every corner (r18).
- Each run record names the worst path of every clock in each mode
  (`make worst-paths`).
- Every bad input of the own checks (17) fails on a finding of its own on
  the final layout (`make check-cases`, r17, after the SLVT case and the
  worst-path case were mended at 7f592cb).
- Integration notes (`doc/integration.rst`) for the parent, and release 1.1
  (`doc/release.rst`).
- One uninterrupted `make signoff` from an empty `build/` in a new clone
  builds every stage and the views, reproduces r16's layout exactly, and
  signs it off (r18, at f60f78c, 3 h 23 min at 8 threads a stage).

Open:

- The worst hold slack is +0.07 ps, in shift mode at FF
  (`u_gearbox.pack_addr[3]` to `u_capture.write_addr[3]`, a crossing that
  shares scan_clk in shift). The global route's slew repair runs after the
  shift hold repair of `9_shift_hold` and is not followed by one, and the flow
  reads shift hold with scan input budgets 10 ps tighter than sign-off's (0.0
  ps on the final database). The threshold ECO `13_vt_eco` was meant to take
  every shift endpoint below 2 ps at FF up, but gave its search limit in
  seconds where `find_timing_paths` takes ps, so it took only those below 0
  and passed over this one (r18 record). The fix, with a 6 ps target, is on
  the branch `vt-hold-target` and not in this build: built there from r17's
  databases through `12_reroute` and signed off (SIGNOFF PASS, every own
  check passing), it took shift hold at FF to +5.7 ps with 66 cells swapped
  to RVT and no wire changed, setup and power as before (r19 record). It
  still needs a build from an empty folder before it can join the flow.
- The synthesis stamp hashes a command line that names files by absolute
  path, so a checkout in another folder reruns every stage on the same
  sources (r18 record); the fix is on the branch `vt-hold-target`.
- The cause of the clock pin on a branch lies in the clock-tree stage;
  `13_clock_sinks` repairs it on the routed layout. That stage's own timing
  report after its route (hold -42.6 ps) disagrees with a new session on its
  saved database (+5.7 ps in func, no path below 0) and with sign-off.
  Reconnecting the pin through OpenDB alone leaves the session's timing as
  it was (hold +5.4 ps before and after, on r16's `13_vt_eco` database). A
  new session that extracts the saved database itself and reads the SPEF
  back for both corners, as the stage does, reads sign-off's +5.7 ps (r18
  record), so the stale figure comes from the route in the same session;
  the cause was not traced further.
- About a quarter of the clock tree's hold buffers come from timing both
  corners in one session (r14). Repair one corner a session was tried to the
  global route (3,770 to 2,995 hold buffers, 52 um2 and 0.03 mW less, r16
  record) and is kept on the branch `hold-by-corner`; the ECO stage needs the
  same split before it can join the flow.
- The ECO's route restart after DRT-1231 is capped at 8 passes and leaves the
  rest to `12_reroute` (after r15); r16 to r18 hit no DRT-1231, so the cap
  was not exercised.
- The block is about 30% over its planned size at the smallest allowed
  NUM_TAPS (r01).
- Mutant survivors 20, 94 and 100 of the default draw and 3, 8, 99 and 105 of
  the second draw cannot be seen at the ports in a zero-delay simulation
  (r02).
- The Liberty models give each clock-to-output arc the latest arrival at
  their corner. At FF the earliest arrival at an output lies up to 8.7 ps
  earlier (`tx_out_data[30]`, r16 layout), which a parent's hold check on the
  fast model does not see; the integration notes ask for 9 ps there.
- The clock-tree stage's detailed placement is not repeatable to the cell:
  from the same inputs, r16's `9_cts` mirrored 26,065 cells (HPWL
  597,378.9 um), r17's 26,067 (597,379.5 um) and r18's 26,065
  (597,379.2 um). The next stage's placement removes the difference: its
  database equals r16's byte for byte in r17 and r18.
- The Liberty check once reported 75 setup arcs missing in a slow-corner
  session on r12's layout, and passed when run again on the same files; the
  cause was not found.

## Tools

The project needs the installed `signoff` command (its sign-off), and
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), KLayout,
Verilator, Icarus Verilog and Python 3 with the ASAP7 platform of the flow.
The environment's `FLOW_HOME` names the flow's folder
(`/opt/orfs/flow` on the build machine); the own checks read it.
Only a run of `signoff run signoff/iqmc.toml` that ends in SIGNOFF PASS signs
the design off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/iqmc.toml --only lock,design,bench,coverage,mutants`, the four-state run, the flow through global placement with its checks, `signoff run --early` on the placed database, `scripts/check_placed.tcl`, and the placed-design check's bad inputs |
| `make model` | reference model self-tests and regeneration of `tests/cases/` |
| `make bench`, `make function` | sign-off of the bench on the RTL; with coverage and mutants as CI runs them |
| `make place` | synthesis and the project's stages through detailed placement into `build/iqmc/` |
| `make route` | clock trees, global and detailed routing, fill, GDS and the layout picture |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC per mode, pin order |
| `make views-commit` | copies the built LEF, pin order, Liberty models and SDC into `views/` |
| `make signoff` | rebuilds what is missing through GDS and the views, then runs `signoff run signoff/iqmc.toml`, the own checks on the final layout (`make final-checks`) and the worst-path report (`make worst-paths`); `RECORD=1` renews `runs/signoff.csv` |
| `make checks`, `make check-cases`, `make check-placed-cases` | the own checks alone, and their bad inputs, each of which must fail |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, units, integration notes, review table |
| `rtl/` | RTL; `rtl/cells/` kit-cell wrappers, `rtl/mem/` SRAM wrappers, `rtl/models/` SRAM simulation models |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC per mode |
| `flow/` | ORFS synthesis settings, the project's Tcl stages, pin order |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `views/` | committed hand-off views of the final layout, each with its generator's line |
| `tests/cases/` | test inputs written by the project |
| `runs/` | table of runs and their records |
