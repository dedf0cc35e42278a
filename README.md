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

The picture is the final layout of run r15 (commit 07baed9 of the flow):
SRAMs by function, standard cells coloured by unit, the notch hatched, pins
by interface along the edges. The routed wire picture of the same layout is
`runs/routed.png`.

## Targets and results

The RTL is frozen at commit 50ed830. The figures below come from run r15:
the flow of commit 6c88e2f built from an empty `build/` in a new clone, with
the stage `12_reroute` added at 07baed9 and the layout's views committed at
901a2cd, and signed off at 3f2ae8e (record `runs/r15_closure_build.rst`).
Sign-off figures are those of `signoff run signoff/iqmc.toml` on the final
layout, with extracted parasitics, worst over both modes and the SS, TT and
FF corners; the own checks ran on the same layout (`make final-checks`).

| Target | Required | Measured | Run |
|---|---|---|---|
| TX throughput | 1.0 sample per clk_core cycle | 1.0 | r15 sign-off, bench `test=workload` |
| TX in to TX out latency | at most 8 cycles | 6 | r15 sign-off, bench `test=workload` |
| Size | about 50,000 cells, 18 SRAMs | 64,722 cells after synthesis, 70,572 placed with 648 spare cells (NUM_TAPS = 3), 18 SRAMs | r15 |
| Outline | at most 60,570 um2 | 208 x 291.2 um, 60,570 um2 | r15 sign-off |
| Setup, every clock, mode and corner | slack of at least 0 | +22.0 ps (clk_core, func, SS, the filter's tap sum) | r15 sign-off |
| Hold, every mode and corner | slack of at least 0 | +0.7 ps (shift, FF); +9.8 ps in func (FF) | r15 sign-off |
| Utilization over the L | 53% at RTL freeze | 53.1% on the final layout | r15, `scripts/utilization.tcl` |
| Insertion delay at clk_core sinks, slow corner | at most 350 ps | 235 ps (func), 228 ps (shift) | r15, `scripts/clock_tree.tcl` |
| Insertion delay at divided-clock sinks | at most 420 ps | 300 ps (half), 355 ps (qtr) in func; 218 and 274 ps in shift | r15, `scripts/clock_tree.tcl` |
| Skew within each domain | at most 80 ps | 49 (core), 28 (half), 67 (qtr), 2 ps (ring) | r15, `scripts/clock_tree.tcl` |
| Clock slew at TT | at most 60 ps | 45.1 ps | r15 sign-off |
| Signal slew at SS | at most 0.32 ns | no pin over | r15 sign-off |
| Static IR drop | at most 3% per rail | 3.25% (VDD), **open** | r15 sign-off |
| Power, workload at TT | none given | 84.9 mW (67.0 mW of it the SRAMs' allowance) | r15 sign-off |
| DRC, routing, LVS | clean | DRC clean (stock-block classes only), 0 router markers, no short | r15 sign-off |
| Final netlist against the RTL | proved | every register proved or simulated equal, with the sequencer's state listed as moved by synthesis | r15 sign-off |
| SLVT share | at most 28% of cells | 11.2% | r15, `scripts/slvt_share.tcl` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | r15 sign-off, CI |
| Line and branch coverage | 90% | 99.8%, 99.2% | r15 sign-off, CI |
| Scan | 16 chains, no domain mixed | 16 chains of 4,609 flops flush on the final netlist | r15, `scripts/scan_shift_sim.tcl` |
| Four-state run | no unknown control output after reset | none unknown | r15, `make check-fourstate`, CI |
| Notch | no cell, wire or strap of the block | none | r15, `scripts/notch.tcl` |
| Liberty models against the block | within 3 ps | worst 2.6 ps (clock to output, SS) | r15, `scripts/liberty_check.tcl` |

The block is **not signed off**: the verdict of r15 is SIGNOFF OPEN, 27
checks passed, with the static IR drop of VDD the one item open
(`signoff/pending`).

## Status

Closed:

- Specification (`doc/`): design specification, interface specification with
  bit-exact arithmetic and the outcome of every conflict on a shared
  resource, unit partition, integration notes, and the review table.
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
  in both modes on the routed layout.
- Scan: 16 single-domain chains, flushed by the project's scan-shift
  simulation on the final layout.
- Synthesis keeps the RTL's state codes (`-nofsm`), and the sequencer's
  state is listed under `[[retimed]]`, because synthesis registers its
  status-phase decode. The RTL check then passes alone and under load, with
  592 of 16,565 compare points resting on random cycles (r15).
- Signal slew: the ECO stage reroutes only the nets it changes (r13), and the
  global route repeats its slew repair after timing repair; no pin is over
  the limit (r15).
- Setup and hold in both modes at every corner (r15).
- Spare cells: 648 tied-off gates in 54 groups over the filter and the
  estimator, placed by query in the stage `8_spares`
  (`doc/integration.rst`, section 9).
- Views: `make views` builds GDS, LEF (obstructions over the L only),
  netlist, SPEF per corner, SDC per mode, the pin order and a Liberty model
  at SS, TT and FF, each written in a session with its corner alone. The LEF,
  pin order, Liberty models and SDC are committed in `views/`, and sign-off
  proves them equal to the ones built. The project's Liberty check compares
  every port arc with the block's own timing.
- Each run record names the worst path of every clock in each mode
  (`make worst-paths`).
- Power grid: the IR map shows that the filter band does not set the drop
  (0.78% at r12), so its denser straps are not drawn (design specification,
  section 4.4).
- Integration notes (`doc/integration.rst`) for the parent.

Open:

- Static IR drop: 3.25% on VDD against 3% (r15), at the foot's top row under
  the notch, where the foot's M9 supply straps end 1 um below the row. It
  stands in `signoff/pending`; the grid needs straps to the notch's edge and
  a full rebuild.
- About a quarter of the clock tree's hold buffers come from timing both
  corners in one session (r14). Repair one corner a session was tried to the
  global route (3,770 to 2,995 hold buffers) and is kept on the branch
  `hold-by-corner`; the ECO stage needs the same split before it can join the
  flow.
- The ECO's detailed route stopped once on DRT-1231 and its restart in the
  same session left 244 markers, which the stage `12_reroute` clears in a new
  session; the two stages take 90 minutes (r15).
- Shift-mode hold at FF is +0.7 ps at sign-off, on the ring request's write
  data into the register map. The global route's slew repair runs after the
  shift hold repair and is not followed by one: in r15 it put two buffers on
  the path from `scan_in[14]`, which the flow then read at -15.5 ps with its
  tighter scan budgets and sign-off passes.
- The release run (`signoff run --release`) and release 1.0 wait for a
  passing sign-off.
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
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), KLayout,
Verilator, Icarus Verilog and Python 3 with the ASAP7 platform of the flow.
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
