# dce: destination congestion engine

The destination congestion engine keeps one congestion record per destination
for the four 400G ports of the NIC, shared by every queue pair that sends
there, and sends each queue pair its share of the record's rate. It takes flow
setups, teardowns and congestion events from the receive parser at one command
every two cycles, applies DCQCN-style rate rules with an increase-timer walker,
and sends rate updates to the transmit pacer. The block is one flat level,
`dce`, in ASAP7 at 900 MHz on a seven-metal stack, with 25,589 synthesized
cells and eight SRAM macros. Being flat, its flat timing is the level's own
timing.

![routed layout](runs/closure/routed.png)

## Status

Release 1.0 is tag `v1.0` (commit e9ee516): from a clean checkout,
`make signoff` and `signoff run signoff/dce.toml --release` both gave SIGNOFF
PASS at `dce`, with every own check passing (run `release`).

The design is **signed off**: run `closure` at commit 70b718c gave SIGNOFF
PASS at `dce` with every check of the sign-off command passing or not
applicable, and every project check passed on the same layout. The figures
below come from that run and its own checks. The layout's inputs are those of
commit c692dab. The outline is fixed: a die of 206.496 x 129.060 um
(26,650.4 um2) around a core of 202.176 x 124.740 um (25,219.4 um2). RTL was
frozen at commit e588519 and changed once since, to hold the AXI readies low
at the first edge of a register reset (a failing bench case, see
`tests/bench/notes.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV | >= 0 | +124.9 ps | closure |
| Hold at SS and FF | >= 0 | +17.0 ps | closure |
| Slew, capacitance, fanout | Liberty and SDC | no miss; scan enable 78.6 ps worst | closure |
| Throughput in the workload | >= 450 M/s | 450.05 M/s | closure |
| Latency, every command type | <= 14 cycles, no spread | 13 cycles, spread 0 | closure |
| Static IR drop | <= 3% | 1.00% | closure |
| Shapes above M7 | none | none (routing check, own GDS check) | closure |
| Macro area | 8,426 to 8,428 um2 | 8,426.9 um2 | closure |
| Die area | 26,650 to 26,651 um2 | 26,650.4 um2 | closure |
| Coverage, lines and branches | >= 90% | 100% and 100% | closure |
| Mutants, all and control | >= 85%, >= 70% | 100%, 90% | closure |
| Design faults caught | every `[[fault]]` | 6 of 6 | closure |
| SLVT share of instances | <= 28% | 4.66% | own check, closure |
| Straps on M6 and M7 tracks | <= 25% each | 7.14% and 6.20% | own check, closure |
| Outline | 1.6:1, 52% at start | 1.600, 51.8% at start, 55.3% placed | own check, closure |
| Clock-gated flip-flops | >= 85% | 98.9% | own check, closure |
| Scan chains | 8, shift through each | 8 of 8 | own check, closure |
| Four-state reset | no unknown control output | 0 unknown | own check, closure |
| Cells | about 26,000 planned, at most 52,000 | 25,589 synthesized | closure |

The design is at full function with the ingress queue at 20 entries, the
largest allowed depth. The first plan of about 50,000 cells was not met by any
allowed depth, and nothing was added to reach a size.

Open items and known weaknesses:
- DRC ran on three draws of 55 of the die's 273 windows (run `closure` and
  seeds 2 and 3 on its layout), with no violation; at most 165 windows were
  checked, and the rest were not.
- Mutant survivors 90 and 92 have no effect at the ports under legal inputs;
  the argument stands in `tests/bench/notes.rst`, with the bench's other
  known weaknesses.
- The equivalence check of the synthesized and placed netlists treats one
  out-of-range read of the ingress queue as don't-care (`tools/README.rst`).
- Timing figures through the SRAMs rest on their typical-only view and are
  estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks (lock, design, bench, coverage, mutants), the stack
derivation's check and its bad case, the flow through global placement with
its stage checks and the floorplan and scan check, the equivalence checks
of the synthesized and the placed netlist (only a proof passes), and
sign-off's early check on the placed DEF.

| Command | What it does |
|---|---|
| `make` | the layout to GDS, with pictures after placement, tree and routing |
| `make signoff` | rebuilds the level to GDS, runs `signoff run signoff/dce.toml` and the project's own checks |
| `make ci` | the CI checks above |
| `make own-checks`, `make own-cases` | the project's own checks, and each on its bad input |
| `make views`, `make views-cases` | the hand-off views of the final layout, each checked, and each check on its bad input |
| `tests/run_bench.sh` | the twelve testbench runs, built with Verilator as sign-off runs them |

Stages restart from their checkpoints and are redone only when their inputs'
content changes. The project needs the machine's `signoff` command, which is
its sign-off, and the synthesis, layout, simulation and equivalence tools
named with their versions in [tools/README.rst](tools/README.rst), with the
ASAP7 platform under `$FLOW_HOME`.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, commands, rate rules, timing and registers
- [doc/plan.rst](doc/plan.rst): the design plan, with floorplan, clocking and outline
- [doc/integration.rst](doc/integration.rst): pins, supply, clocks, budgets and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/runs.rst](runs/runs.rst): the layout runs and their records
