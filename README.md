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

![Placed design](runs/placed.png)

The picture is the detailed placement of run r04 (SRAMs in green, the notch in
purple).

## Targets and results

Figures are from commits 79f119e (RTL, placement) and 1f6cc01 (clock trees,
global route), and from the runs named in the last column (records in
`runs/`). Timing figures use estimated parasitics (ideal clocks before the
tree), so they are estimates until the routed design is signed off.

| Target | Required | Measured | Run |
|---|---|---|---|
| TX throughput | 1.0 sample per clk_core cycle | 1.0 | bench `test=workload` |
| TX in to TX out latency | at most 8 cycles | 6 | bench `test=workload` |
| Size | about 50,000 cells, 18 SRAMs | 64,887 cells, 18 SRAMs (NUM_TAPS = 3) | r01, r04 |
| Setup, clk_core 0.8889 ns | slack of at least 0 (within 5% at placement) | +27.2 ps at placement | r04 |
| Setup, clk_half, clk_qtr, clk_ring | slack of at least 0 | +192.6, +452.5, +5,127 ps at placement | r04 |
| Utilization over the L | 53% at RTL freeze | 56.0% at placement | r04 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | r02 |
| Line and branch coverage | 90% | 99.8%, 99.2% | r02 |
| SLVT share | at most 28% of cells | 16.8% after synthesis | r04 |
| Setup after clock trees and global route | slack of at least 0 | +6.7 ps (clk_core), all clocks met, 0 overflow | r05 |
| Hold at FF after global route | slack of at least 0 | +8.5 ps worst | r05 |
| Insertion delay, clk_core sinks | at most 350 ps | 340.6 ps | r05 |
| Insertion delay, divided-clock sinks | at most 420 ps | 597.6 ps (clk_half), 612.3 ps (clk_qtr) | r05 |
| Skew within each domain | at most 80 ps | 28.8 (core), 113.4 (half), 109.1 (qtr), 6.1 ps (ring) | r05 |
| Four-state run, no unknown control output after reset | none unknown | none unknown | `make check-fourstate` |
| IR drop, DRC, LVS, sign-off timing with extracted parasitics | specification's limits | not yet measured | |

## Status

Closed:

- Specification (`doc/`): design specification, interface specification with
  bit-exact arithmetic and the outcome of every conflict on a shared
  resource, unit partition, integration notes, and the review table, including
  the second review's four cases (all fixed in the specification and RTL).
- Bit-exact reference model (`model/`) with 31 self-tests, and the bench cases
  it generates (`tests/cases/`).
- Full RTL of every unit and all 18 SRAM wrappers and models.
- Self-checking testbench (`tb/`), ten runs, all passing on the RTL, with
  mutants and coverage.
- Constraints for modes `func` and `shift`, and the flow through detailed
  placement on the L floorplan, with scan stitched into 16 single-domain
  chains. Setup is met in every clock at placement, and `signoff run --early`
  on the placed database passes every check it makes (SIGNOFF PARTIAL).
- The project's own checks (`scripts/`, `flow/checks.mk`): scan-shift
  simulation, four-state run, clock insertion and skew, SLVT share and
  utilization over the L, each seen to fail on its bad inputs in
  `tests/cases/`.

Open:

- Detailed routing, GDS, hand-off views and the full sign-off run in both
  modes are not done on the current netlist, so nothing is signed off: no run
  has given SIGNOFF PASS. The stages exist (`make route`, `make views`) and
  the clock trees and global route of the current netlist are clean of
  overflow with setup and hold met (r05). A first detailed route fell from
  17,340 to 32 to 57 violations and was stopped there, mostly M5 spacing
  (r06); fill, GDS and the views have not run on a routed database yet.
- The divided clock trees miss their targets: insertion delay about 600 ps
  against 420 ps, and skew about 110 ps against 80 ps (r05).
- The block is about 30% over its planned size at the smallest allowed
  NUM_TAPS (r01): the channelizer, correlator and merge are two to three times
  their estimates.
- Utilization over the L is 56.0%, against 53% at RTL freeze; the outline is
  to be resized at freeze. The RTL is not frozen.
- Three mutant survivors cannot be seen in a zero-delay RTL simulation, and
  one survivor of a second draw has no test yet (r02).
- The power grid has one strap pitch everywhere; the denser straps over the
  filter band are not drawn yet.

## Tools

The project needs the installed `signoff` command (its sign-off), and
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator,
Icarus Verilog and Python 3 with the ASAP7 platform of the flow. Only a run of
`signoff run signoff/iqmc.toml` that ends in SIGNOFF PASS signs the design off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/iqmc.toml --only lock,design,bench,mutants`, the four-state run, then the flow through global placement with its checks, `signoff run --early` on the placed database and `scripts/check_placed.tcl` |
| `make model` | reference model self-tests and regeneration of `tests/cases/` |
| `make bench` | sign-off of lock, design and bench on the RTL |
| `make place` | synthesis and the project's stages through detailed placement into `build/iqmc/` |
| `make route`, `make views` | clock trees, routing, fill, GDS, and the hand-off views |
| `make check-fourstate`, `make checks` | the project's own checks |
| `make check-placed-cases`, `make check-cases` | run the bad inputs of the own checks, each of which must fail |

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
