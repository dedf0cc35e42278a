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

![Routed design](runs/routed.png)

The picture is the routed layout of run r08 (SRAMs in green, the notch in
purple).

## Targets and results

The RTL is frozen at commit 50ed830. Figures are from commit 6770e58 and
from the runs named in the last column (records in `runs/`). Sign-off
figures come from `signoff run signoff/iqmc.toml` on the routed database of
r08, with extracted parasitics; earlier figures use estimated parasitics.

| Target | Required | Measured | Run |
|---|---|---|---|
| TX throughput | 1.0 sample per clk_core cycle | 1.0 | bench `test=workload` |
| TX in to TX out latency | at most 8 cycles | 6 | bench `test=workload` |
| Size | about 50,000 cells, 18 SRAMs | 64,887 cells after synthesis, 68,942 routed (NUM_TAPS = 3), 18 SRAMs | r01, r08 |
| Setup, every clock, mode and corner | slack of at least 0 | +18.9 ps (clk_core) | r08 sign-off |
| Hold, every mode and corner | slack of at least 0 | -6.9 ps (func, FF); -97.4 ps (shift, SS) | r08 sign-off, open |
| Utilization over the L | 53% at RTL freeze | 52.8% on the final layout | r08, `scripts/utilization.tcl` |
| Insertion delay at clk_core sinks, slow corner | at most 350 ps | 196 ps (func), 208 ps (shift) | r08, `scripts/clock_tree.tcl` |
| Insertion delay at divided-clock sinks | at most 420 ps | 281 ps (half), 336 ps (qtr) in func; 218 and 274 ps in shift | r08, `scripts/clock_tree.tcl` |
| Skew within each domain | at most 80 ps | 29 (core), 37 (half), 67 (qtr), 2 ps (ring) | r08, `scripts/clock_tree.tcl` |
| Clock slew at TT | at most 60 ps | 75.6 ps at 8 clk_ring sinks | r08 sign-off, open |
| Static IR drop | at most 3% per rail | 2.12% | r08 sign-off |
| Power, workload at TT | none given | 84.8 mW (67.0 mW of it the SRAMs' allowance) | r08 sign-off |
| DRC, routing, LVS | clean | DRC clean (stock-block classes only), 0 router markers, 1 short (obs_in_data[15] to VSS) | r08 sign-off, open |
| SLVT share | at most 28% of cells | 12.2% | r08, `scripts/slvt_share.tcl` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | r02, CI |
| Line and branch coverage | 90% | 99.8%, 99.2% | r02, CI |
| Scan | 16 chains, no domain mixed | 16 chains flush on the final netlist | r08, `scripts/scan_shift_sim.tcl` |
| Four-state run | no unknown control output after reset | none unknown | `make check-fourstate`, CI |
| Notch | no cell, wire or strap of the block | none | r08, `scripts/notch.tcl` |

## Status

Closed:

- Specification (`doc/`): design specification, interface specification with
  bit-exact arithmetic and the outcome of every conflict on a shared
  resource, unit partition, integration notes, and the review table.
- Bit-exact reference model (`model/`) with its self-tests, and the bench
  cases it generates (`tests/cases/`).
- RTL of every unit and all 18 SRAM wrappers and models, frozen at commit
  50ed830. From then on, a change to `rtl/` needs a reason from a report, a
  review or a failing test.
- Self-checking testbench (`tb/`), eleven runs, all passing on the RTL and on
  the synthesized and final netlists; mutants and coverage run in CI.
- Outline resized at freeze to 208 um by 291.2 um (53% over the L at freeze,
  52.8% on the final layout), pins on their tracks, macros placed by query.
- Clock trees built from the root (r07): dividers, muxes and clock gates
  fixed beside the clk_core pin, SLVT trees, SRAM trees balanced with their
  domains. Insertion delay and skew meet their targets in both modes on the
  routed layout.
- Scan: 16 single-domain chains, flushed by the project's scan-shift
  simulation on the final layout.
- Detailed route with no marker, fill, GDS and the hand-off views
  (`make views`).
- `make signoff` builds every stage from the committed files through GDS and
  the views, then runs the full `signoff run` in both modes at SS, TT and FF
  and the project's own checks. The figures here come from make runs in one
  build folder, each stage rebuilt when its inputs changed; a single run from
  an empty folder was not made in this round. 23 sign-off checks pass, among them DRC, IR drop, power, equivalence, the
  RTL proof, gate-level simulation, crossings and setup everywhere. Every own
  check passes on the final layout and has failed on its bad inputs.

Open (each failing sign-off item stands in `signoff/pending` with its figure,
so the verdict is SIGNOFF OPEN, and nothing is signed off):

- Hold: -97.4 ps in shift mode on 61 to 85 endpoints of the ring handshake
  into the qtr domain, which the flow repairs under the functional
  constraints only, and -6.9 ps at FF on three TX input endpoints.
- A short between `obs_in_data[15]` and the end of a VSS strap on M5
  (routing and LVS).
- The clk_core port drives the dividers and the core mux without a buffer
  (electrical port buffers, clock tree structure).
- Eight clk_ring sinks at 75.6 ps of clock slew against 60 ps at TT, and nine
  signal pins over 0.32 ns at SS.
- The ECO stage that repairs all of the above on the routed database does its
  repairs, but its detailed route diverges (over a million markers), and was
  taken out of the flow (r08). The next step is to find why, or to carry the
  same repairs into the stages before detailed routing and route again.
- The denser power straps over the filter band are not drawn; the grid has
  one pitch over the L, and IR drop passes with it.
- The block is about 30% over its planned size at the smallest allowed
  NUM_TAPS (r01).
- Mutant survivors 20, 94 and 100 of the default draw and 3, 8, 99 and 105 of
  the second draw cannot be seen at the ports in a zero-delay simulation
  (r02).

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
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order |
| `make signoff` | rebuilds what is missing through GDS and the views, then runs `signoff run signoff/iqmc.toml` and the own checks on the final layout (`make final-checks`); `RECORD=1` renews `runs/signoff.csv` |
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
| `signoff/` | sign-off configuration and the specification's limits |
| `tests/cases/` | test inputs written by the project |
| `runs/` | table of runs and their records |
