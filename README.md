# dce: destination congestion engine

The destination congestion engine keeps one congestion record per destination
for the four 400G ports of the NIC, shared by every queue pair that sends
there, and sends each queue pair its share of the record's rate. It takes flow
setups, teardowns and congestion events from the receive parser at one command
every two cycles, applies DCQCN-style rate rules with an increase-timer walker,
and sends rate updates to the transmit pacer. The block is one flat level,
`dce`, in ASAP7 at 900 MHz on a seven-metal stack, with 25,553 synthesized
cells and eight SRAM macros. Being flat, its flat timing is the level's own
timing.

![routed layout](runs/first-pass/routed.png)

## Status

The design is **not signed off**. The last full sign-off (run `first-pass`,
commit 04859e6) passed 27 checks and failed one: three clock-gate test-enable
pins miss the slew limit at SS by up to 4.2 ps. That miss and an inconclusive
equivalence check of the project's own stand in `signoff/pending`. RTL is
frozen at commit e588519, and the outline is fixed from its synthesis: a die
of 206.496 x 129.060 um (26,650.4 um2) around a core of 202.176 x 124.740 um
(25,219.4 um2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV | >= 0 | +17.8 ps | first-pass |
| Hold at SS and FF | >= 0 | +9.5 ps | first-pass |
| Slew, capacitance, fanout | Liberty and SDC | 3 slew misses, 4.2 ps worst (open) | first-pass |
| Throughput in the workload | >= 450 M/s | 450.05 M/s | first-pass |
| Latency, every command type | <= 14 cycles, no spread | 13 cycles, spread 0 | first-pass |
| Static IR drop | <= 3% | 0.96% | first-pass |
| Shapes above M7 | none | none (routing check, own GDS check) | first-pass |
| Macro area | 8,426 to 8,428 um2 | 8,426.9 um2 | first-pass |
| Coverage, lines and branches | >= 90% | 100% and 100% | first-pass |
| Mutants, all and control | >= 85%, >= 70% | 100%, 90% | first-pass |
| SLVT share of instances | <= 28% | 3.0% | own check, previous outline |
| Straps on M6 and M7 tracks | <= 25% each | 7.1% and 6.2% | own check, previous outline |
| Outline | 1.6:1, 52% at start | 1.600, 51.8% at start, 54.8% placed | own check, first-pass |
| Clock-gated flip-flops | >= 85% | 98.9% | own check, previous outline |
| Scan chains | 8, shift through each | 8 of 8 | own check, previous outline |
| Four-state reset | no unknown control output | 0 unknown | own check, previous outline |
| Cells | about 50,000 planned | 25,553 | first-pass |

The cell count is about half the estimate of the requirements. The ingress
queue is at 20 entries, the allowed depth nearest the estimate; nothing was
added to reach a size.

Open items, also in `signoff/pending`:
- `electrical` slew at SS in both modes, three pins on the scan enable tree.
- `eqcheck`: the equivalence check of the synthesized netlist with the RTL
  ends inconclusive on one unnamed register of the reference. Sign-off's own
  `equiv` and `rtl` checks pass on the final netlist.
- DRC has run on three draws of 55 of the 273 windows, not on the whole die.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks (lock, design, bench, coverage, mutants), the stack
derivation's check and its bad case, the flow through global placement with
its stage checks and the floorplan and scan check, the equivalence check, and
sign-off's early check on the placed DEF.

| Command | What it does |
|---|---|
| `make` | the layout to GDS, with pictures after placement, tree and routing |
| `make signoff` | rebuilds the level to GDS, runs `signoff run signoff/dce.toml` and the project's own checks |
| `make ci` | the CI checks above |
| `make own-checks`, `make own-cases` | the project's own checks, and each on its bad input |
| `make views`, `make views-cases` | the hand-off views of the final layout, each checked, and each check on its bad input |
| `tests/run_bench.sh` | the twelve testbench runs in the simulator |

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
