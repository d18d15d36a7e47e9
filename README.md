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

![routed layout](runs/eco-1.1/routed.png)

## Status

Release 1.1 is tag `v1.1`. It is release 1.0 (tag `v1.0`, commit e9ee516)
with one change, made by change order on the routed 1.0 database and
described in [doc/eco.rst](doc/eco.rst). In 1.0, `ing_ready` was still high
in the cycle after the edge E that samples `rst_core_n` low, so a command
taken at E + 1 was accepted and then flushed by the engine reset, and the
sender counted it as delivered. In 1.1 the ready is gated by the reset's pin
capture, and no command is taken from E + 1 until the SRAM clear has ended.
The change is one AND gate on the routed layout. The 1.0 RTL and scripts are
unchanged: the RTL and testbench changes are patches in `eco/`, applied to a
copy in `build/eco/src`, and the layout change is `flow/eco_ready.tcl`. The
same change also made the hand-off SDCs stand alone and keyed the equivalence
job's one reviewed finding by file and expression instead of line.

The design is **signed off** at 1.1: run `eco-1.1` at commit a8e5a7b gave
SIGNOFF PASS for `signoff/dce_eco.toml` at `dce`, with the locked limits, and
every own check passed on the same layout (`make own-eco`). The 1.0
configuration `signoff/dce.toml` still gives SIGNOFF PASS on the 1.0 layout.
The figures below come from run `eco-1.1` and its own checks. From a fresh
clone of `v1.1` beside the locked files, `make signoff` gave SIGNOFF PASS for
both configurations with `lock` judged, the change's equivalence job proved
it, every own check passed, and `signoff run signoff/dce_eco.toml --release`
gave SIGNOFF PASS (run `release-1.1`). The outline is
fixed: a die of 206.496 x 129.060 um (26,650.4 um2) around a core of
202.176 x 124.740 um (25,219.4 um2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV | >= 0 | +124.9 ps | eco-1.1 |
| Hold at SS and FF | >= 0 | +17.0 ps | eco-1.1 |
| Slew, capacitance, fanout | Liberty and SDC | no miss | eco-1.1 |
| Throughput in the workload | >= 450 M/s | 450.05 M/s | eco-1.1 |
| Latency, every command type | <= 14 cycles, no spread | 13 cycles, spread 0 | eco-1.1 |
| Static IR drop | <= 3% | 1.00% | eco-1.1 |
| Shapes above M7 | none | none (routing check, own GDS check) | eco-1.1 |
| Macro area | 8,426 to 8,428 um2 | 8,426.9 um2 | eco-1.1 |
| Die area | 26,650 to 26,651 um2 | 26,650.4 um2 | eco-1.1 |
| Coverage, lines and branches | >= 90% | 100% and 100% | eco-1.1 |
| Mutants, all and control | >= 85%, >= 70% | 100%, 90% | eco-1.1 |
| Cells added, removed, moved by the change | <= 4, 0, 0 | 1, 0, 0 | eco-1.1 |
| Nets rerouted by the change | <= 20 | 3 | eco-1.1 |
| Frozen ports, pins, pin order, outline, placement, clock tree | no change | no change | eco-1.1 |
| Change faults caught | every `[[fault]]` | 1 of 1 | eco-1.1 |
| SLVT share of instances | <= 28% | 4.66% | own check, eco-1.1 |
| Straps on M6 and M7 tracks | <= 25% each | 7.14% and 6.20% | own check, eco-1.1 |
| Outline | 1.6:1, 52% at start | 1.600, 55.3% placed | own check, eco-1.1 |
| Clock-gated flip-flops | >= 85% | 98.9% | own check, eco-1.1 |
| Scan chains | 8, shift through each | 8 of 8 | own check, eco-1.1 |
| Four-state reset | no unknown control output | 0 unknown | own check, eco-1.1 |
| Cells | about 26,000 planned, at most 52,000 | 25,589 in the 1.0 synthesis, one added | closure, eco-1.1 |

The design is at full function with the ingress queue at 20 entries, the
largest allowed depth. The first plan of about 50,000 cells was not met by any
allowed depth, and nothing was added to reach a size. Sign-off's
`synth_cells` of the 1.1 run (26,262) counts the patched RTL synthesized
anew, the netlist that its `equiv` check compares with, not the layout.

Open items and known weaknesses:
- DRC ran on seven draws of 55 of the die's 273 windows on the 1.1 layout
  (default and `--seed` 2 to 7), with no violation. The windows that no draw
  took were not checked, and the report does not say which windows it drew,
  so whether the new gate lay in one is not known.
- Sign-off's `rtl` check leaves four product registers of the rate stage to
  random runs, as in 1.0; its `equiv` check and the project's equivalence job
  are full proofs.
- The equivalence job treats one out-of-range read of the ingress queue as
  don't-care (`tools/README.rst`).
- E can fall in one phase of the issue slot only, so the new testbench case
  tries the gate in that phase alone. The counter read at E and the edges of
  `STATUS.READY` are stated in the interface and not tested at the edge; the
  bench reads counters within a 24-cycle window.
- Mutant survivors 90 and 92 have no effect at the ports under legal inputs;
  the argument stands in `tests/bench/notes.rst`.
- The hand-off SDCs resolve their reference registers at SS; at FF sign-off
  picks other registers, and port-path slacks differ by up to 2.0 ps
  (`doc/integration.rst`). There are no shift-mode timing models, and the
  views were not tried at a top.
- Timing figures through the SRAMs rest on their typical-only view and are
  estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks (lock, design, bench, coverage, mutants) on the 1.0 RTL and
on the change order's patched copy, the stack
derivation's check and its bad case, the flow through global placement with
its stage checks and the floorplan and scan check, the equivalence checks
of the synthesized and the placed netlist (only a proof passes) with the
job's finding cases, and sign-off's early check on the placed DEF.

| Command | What it does |
|---|---|
| `make` | the layout to GDS, with pictures after placement, tree and routing |
| `make signoff` | rebuilds the level to GDS, applies the change order, builds the views, runs `signoff run` on `signoff/dce.toml` and `signoff/dce_eco.toml`, the change's equivalence job and the own checks on the change's layout |
| `make eco`, `make eco-equivalence` | the change order on the routed 1.0 database, and its final netlist proved against the patched RTL |
| `make own-eco` | the project's own checks on the change's layout |
| `make ci` | the CI checks above |
| `make own-checks`, `make own-cases` | the project's own checks, and each on its bad input |
| `make views`, `make views-cases` | the hand-off views of the change's final layout, each checked, and each check on its bad input |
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
- [doc/eco.rst](doc/eco.rst): the release 1.1 change order
- [runs/runs.rst](runs/runs.rst): the layout runs and their records
