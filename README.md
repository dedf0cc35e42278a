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

The picture is the routed layout of run r12 (SRAMs in green, the notch in
purple).

## Targets and results

The RTL is frozen at commit 50ed830. The figures below come from run r12: the
flow of commit 37459d2 built from an empty `build/` and signed off with the
pending list committed with this README (records in `runs/`). Sign-off figures are
those of `signoff run signoff/iqmc.toml` on the final layout, with extracted
parasitics, worst over both modes and the SS, TT and FF corners; the own
checks ran on the same layout (`make final-checks`).

| Target | Required | Measured | Run |
|---|---|---|---|
| TX throughput | 1.0 sample per clk_core cycle | 1.0 | r12 sign-off, bench `test=workload` |
| TX in to TX out latency | at most 8 cycles | 6 | r12 sign-off, bench `test=workload` |
| Size | about 50,000 cells, 18 SRAMs | 64,887 cells after synthesis, 70,417 placed (NUM_TAPS = 3), 18 SRAMs | r01, r12 |
| Setup, every clock, mode and corner | slack of at least 0 | +9.6 ps (clk_core, func, SS) | r12 sign-off |
| Hold, every mode and corner | slack of at least 0 | +0.9 ps (shift, FF); +5.7 ps in func (FF) | r12 sign-off |
| Utilization over the L | 53% at RTL freeze | 53.1% on the final layout | r12, `scripts/utilization.tcl` |
| Insertion delay at clk_core sinks, slow corner | at most 350 ps | 218 ps (func), 211 ps (shift) | r12, `scripts/clock_tree.tcl` |
| Insertion delay at divided-clock sinks | at most 420 ps | 319 ps (half), 355 ps (qtr) in func; 237 and 274 ps in shift | r12, `scripts/clock_tree.tcl` |
| Skew within each domain | at most 80 ps | 32 (core), 57 (half), 67 (qtr), 2 ps (ring) | r12, `scripts/clock_tree.tcl` |
| Clock slew at TT | at most 60 ps | 35.3 ps | r12 sign-off |
| Signal slew at SS | at most 0.32 ns | 2 pins over, worst 0.358 ns | r12 sign-off, open |
| Static IR drop | at most 3% per rail | 2.49% | r12 sign-off |
| Power, workload at TT | none given | 85.0 mW (67.0 mW of it the SRAMs' allowance) | r12 sign-off |
| DRC, routing, LVS | clean | DRC clean (stock-block classes only), 0 router markers, no short | r12 sign-off |
| Final netlist against the RTL | proved | 4,653 of 4,653 registers proved equal (second and third runs); the first run paired no recoded state register | r12 sign-off |
| SLVT share | at most 28% of cells | 12.1% | r12, `scripts/slvt_share.tcl` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | r12 sign-off, CI |
| Line and branch coverage | 90% | 99.8%, 99.2% | r12 sign-off, CI |
| Scan | 16 chains, no domain mixed | 16 chains of 4,615 flops flush on the final netlist | r12, `scripts/scan_shift_sim.tcl` |
| Four-state run | no unknown control output after reset | none unknown | r12, `make check-fourstate`, CI |
| Notch | no cell, wire or strap of the block | none | r12, `scripts/notch.tcl` |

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
- Outline resized at freeze to 208 um by 291.2 um (53% over the L at freeze,
  53.1% on the final layout), pins on their tracks, macros placed by query.
- Clock trees built from the root: dividers, muxes and clock gates fixed
  beside the clk_core pin behind a BUFx12 port buffer, SLVT trees, SRAM trees
  balanced with their domains, long leaves split. Insertion delay, skew and
  clock slew meet their targets in both modes on the routed layout.
- Scan: 16 single-domain chains, flushed by the project's scan-shift
  simulation on the final layout.
- Hold in both modes at every corner: repaired under the func constraints at
  the tree and global route, under the shift constraints in a stage of its
  own, on the detailed route's extraction by the ECO stage, and by threshold
  swaps on the routed database (r09 to r12).
- Detailed route with no marker, fill, GDS and the hand-off views
  (`make views`, each corner's Liberty model written in a session of its
  own).
- `make signoff` from an empty `build/` (r12: `make route views`, then
  `make signoff RECORD=1`, which found nothing to rebuild) reaches GDS, the
  views and a full sign-off verdict in both modes at SS, TT and FF: SIGNOFF
  OPEN, 27 checks passed, among them DRC, LVS, IR drop, power, setup and
  hold everywhere, equivalence with the synthesized netlist and with the
  RTL, gate-level simulation and crossings; open: electrical (slew). The
  verdict is that of the third sign-off run on this build (see the RTL check
  below). Every own check passes on the final layout and
  has failed on its bad inputs.

Open (each failing sign-off item stands in `signoff/pending` with its figure,
so the verdict is SIGNOFF OPEN, and nothing is signed off):

- Signal slew: 2 pins over 0.32 ns at SS (worst `place8255/A`, 0.358 ns),
  each at the end of a single long wire whose driver is already an SLVT
  buffer. The ECO stage repairs slew on the detailed route's extraction and
  then routes every net again, which draws new long wires; the threshold
  swaps after it cannot speed an SLVT driver.
- The RTL check (`rtl`) gave two outcomes on the same files in r12. In the
  first full sign-off run it paired none of the state registers that
  synthesis recodes (`u_correlator.pass_state`, `u_merge.merge`,
  `u_merge.read_kind`, `u_regs.access`, `u_sequencer.status_phase`) and read
  1,399 registers and 52 SRAM inputs in their fan-out as differing; in the
  second, on the same layout, it proved all 4,653 registers and 2,582 SRAM
  inputs equal to the RTL. A third run, with the rows taken out, proved them all again. Synthesis that keeps the RTL's state
  encoding would give the check nothing to pair, and needs a full rebuild.
- The ECO stage routes every net again, because an incremental detailed
  route in a new session diverged (r08); it costs about an hour.
- The route commands of `flow/eco.tcl` repeat those of the detailed-route
  stage; a shared procedure would change both stages' inputs and force their
  rerun, and was left for the next rebuild.
- The 3,159 hold buffers put in after the clock tree may be more than
  sign-off needs: with both corners in one session, a divided clock gets the
  slow corner's latency up to its divider at the fast one too. This was not
  measured.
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
