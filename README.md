# dce: destination congestion engine

The destination congestion engine keeps one congestion record per destination
for the four 400G ports of the NIC, shared by every queue pair that sends
there, and sends each queue pair its share of the record's rate. It takes flow
setups, teardowns and congestion events from the receive parser at one command
every two cycles, applies DCQCN-style rate rules with an increase-timer walker,
and sends rate updates to the transmit pacer. The block is one flat level,
`dce`, in ASAP7 on a seven-metal stack, with about 25,600 synthesized cells
and eight SRAM macros. It comes in two speed grades, 900 MHz (releases 1.0
and 1.1) and 1.0 GHz (release 1.2), as a low-power 900 MHz part with
gated SRAM clocks and spare cells (release 1.3), and as that part in a
smaller outline (release 1.4). Release 1.5 is release 1.4 with one
metal-only change that closes the ingress port at the edge that clears
`ENABLE`. Release 1.6 is release 1.5's function with each table way's
SRAM clock gate opened by its exact chip enable, laid out again in release
1.5's place. Release 1.6 and the 1.0 GHz grade as built now carry the
walker's mend, a pointer for each way, with which a due record whose way is
busy waits for the first slot that leaves its way free. Releases 1.0 to
1.3 drop into the same place at the top, and
releases 1.4 to 1.6 into a smaller one. Being flat, its flat timing is the
level's own timing.

![routed layout of the compact part, release 1.6 with the per-way walker (run compact-power-ways)](runs/compact-power-ways/routed.png)

## Status

The walker's mend. In releases 1.0 to 1.5, in release 1.6 as laid out
first and in the 1.0 GHz grade as tagged in release 1.2, the walker's
candidate moves on in every slot, so a due record whose way the command of
its candidate slot reads waits a whole pass of 1,024 slots, and traffic in
step with the walk can keep it from the walker until its age comes round;
a CNP 128 ticks after a cut then raises the rate. The interface's errata
name the fault for those releases. In release 1.6 and the 1.0 GHz grade as
built now the walker keeps a set pointer for each way, a turn and a spare
way (`walker/rtl.patch` for the grade, `walker/compact_power.patch` for
release 1.6; interface, section Increase-timer walker, and its stated
limit). The candidate, at the turn's way and pointer, waits for the first
slot that leaves its way free, whatever the phase of the traffic, and the
spare way reads another way's record in each slot in which the candidate's
way is busy, so a way busy in every slot stops only its own records.
Without commands the walk is the same as before, one record a slot in
index order. The testbench's model takes the same rule, and the walker run
has three blocked-record cases, each checking the blocked record's update
after every period tick and the cut (`walker/bench.patch`). All three pass
on both parts; cases 1 and 2 fail on each part without the mend (`make
walker-bench-case`), and case 3, refused setups in two slots running,
fails on a walk that holds a due candidate for one slot, once (`make
walker-bench-case-hold`). Both parts were laid out again and signed off with their locked
limits: the grade in run `g1-ways` (layout at commit a88a1c4; SIGNOFF PASS
in 2,254 s with `--record`; the insertion check, tick run, walker cases and
own checks passed) and release 1.6 in run `compact-power-ways` (layout
with the inputs of commit b656bef; SIGNOFF PASS in 1,463 s with
`--record`; the insertion check, three proofs, duty run, path, spare-cell
and walker checks passed, each with its case, and the global-route reserve
failed with 10 M6 edges, open below).
Release 1.6's synthesized and placed netlists are proved against its RTL
in its own build folder by CI (`make compact-power-ci-layout`), which also
runs its flow through placement, the floorplan check with its cases and
sign-off's early check on its placed DEF.

Release 1.6 is the power recovery of the compact part, described in
[doc/compact_power.rst](doc/compact_power.rst). Each table way's SRAM clock
gate, now the super-low-Vt `ICGx8DC`, opens on the way's exact chip enable,
decoded from the back-pointer banks' read data with the flip-flop terms ORed
first (`compact_power/rtl.patch`, then the walker's mend, on a copy in
`build/compact_power/src`); the spare way's term joins in the last gate.
The gates open in 40.5% to 46.2% of the workload's cycles, as their chip
enables, against 61.0% to 64.5% in release 1.5 with the same walker (run
`compact-power-ways`). Three proofs bound the change, each with
a failing case: the gate enable covers the chip enable on a top that holds
both units, each enable implies release 1.5's and its own chip enable, and
the RTL equals release 1.5's with the walker's mend with every table gate
held open. The part is laid out again in `build/compact_power/flow` in
release 1.5's outline, pins, grid and spare grid. Global placement keeps
each way's input cells on its side of its channel and every other cell out
of the channels, and repair at the route stages keeps the setup margin of
90 ps that placement and the tree stage keep, so that the share divider
keeps release 1.5's slack. The layout before the mend left no gcell edge
over the router's reserve on M6 or M7 (release 1.4: 18), and the layout
with the per-way walker leaves 10 on M6. Keeping the capture and forwarding cells there as
well, as the review proposed, left 121 such edges, and fixing the capture
flip-flops at their pins left 568 (run `compact-power-trial`). Its figures
are in the first table below.

Release 1.6 is **not released**: the tag `v1.6` is not set. The release
run `release-1.6` (commit c1b2766, before the mend) laid out all seven
parts on a fresh clone and gave SIGNOFF PASS for six configurations and
for `--release` of the part, but `make signoff` did not reach its end, and
its layouts of release 1.6 and the grade are not the ones built now. No
release run has been made on the mended parts. CI (`.ci/run`, empty HOME,
clean clone of 9ae8903, nothing else running) passed in 714 s.

Release 1.5 is a metal-only change order on release 1.4's routed database,
described in [doc/compact_eco.rst](doc/compact_eco.rst). In releases 1.0 to
1.4, `ing_ready` stayed high in the `clk_core` cycle after the `clk_cfg` edge
that takes a write of 0 to `ENABLE`, so one more command could be accepted
(review row N1; an erratum in the interface). In release 1.5 the port is
open only while the registered ready is high, the reset capture is low and
`ENABLE` is 1 (`compact_eco/rtl.patch` on a copy in `build/compact_eco/src`).
On the layout two spare cells of group 4_5, an inverter and a NOR2, gate the
old port signal with the `CONTROL` register's QN output. Five nets are
rerouted on M2 to M5 in a session in which every other net is held as
special wiring, and their wiring is spliced into the edited DEF
(`make compact-eco-layout` in `build/compact_eco/flow`). No cell is added,
removed, moved or resized, fill included, and V5, M6, V6 and M7 are
unchanged. The testbench's `registers` run now checks `ing_ready` and every
handshake at every edge round 48 writes of `CONTROL` and register resets
under traffic (`compact_eco/bench.patch`); it fails on release 1.4's RTL and
on release 1.4's final netlist in gate-level simulation. Its figures are in
the first table below.

Release 1.5's sign-off: the first whole run of
`signoff/dce_compact_eco.toml --record` (run `compact-eco-1.5`, commit
f9274c9) passed 30 checks and failed `faults` on one item, the power fault,
whose own command had left out `frozen`, so that the change's goals had no
figures in the clean copy; the configuration was corrected in commit
a0556fb and the fault check then passed 5 of 5 (`--only faults`). The
equivalence job, the spare-cell check with its cases, the testbench case,
both gate-level runs and every own check with its case passed on the same
layout. Release 1.5 is tag `v1.5` (commit 5fa3722): from a fresh clone of
it beside the locked files, with an empty build folder and an empty HOME,
`make signoff` gave SIGNOFF PASS for all six configurations (`dce`,
`dce_eco`, `dce_1g`, `dce_lp`, `dce_compact`, `dce_compact_eco`) in
12,029 s, with the two sign-off streams side by side, `lock` judged and
`record` passed in each, and every own check, case, equivalence job,
insertion check, tick run, gate enable proof, spare-cell check, duty run and
gate-level run passed. `signoff run signoff/dce_compact_eco.toml --release`
gave SIGNOFF PASS in 2,459 s on a second fresh clone with a copy of the
first clone's build folder. The clone's final DEFs of releases 1.0 to
1.4 are identical, by SHA-256, to release 1.4's, and release 1.5's to run
`compact-eco-1.5`'s (run `release-1.5`). CI (`.ci/run`, empty HOME, fresh
clone of 5fa3722) passed in 1,582 s while the release run's streams ran on
the same machine, over the 20-minute aim; it was not timed alone.

Release 1.5 is **signed off**. The figures of this status and of the
release 1.5 table come from runs `compact-eco-1.5` and `release-1.5` at
commit 5fa3722 and earlier commits named there.

Release 1.4 is the compact part, described in
[doc/compact.rst](doc/compact.rst): release 1.3's low-power design (same RTL,
SRAM clock gates and spare-cell mix) on a die of 181.440 x 113.400 um
(20,575.3 um2, 1.6:1), 23% less than release 1.3's, laid out in
`build/compact` by the same flow scripts with the part's settings. The
outline is fixed by its place at the top, so the starting utilization is a
result: 67.7%, 69.4% after placement. The pins keep their edges, layers and
order, on a table scaled from release 1.3's final layout into the shorter
edges (`scripts/scale_pins.py`). Its clock insertion is its own and stated
in the integration notes. Its figures are in the first table below. The
interface now states the cycle at which each parameter is read and that a
refused setup leaves a due record due (review rows F1 and F2), with two
directed runs (`make directed`) that are the part's extra bench.

The compact part is **signed off**: run `compact-1.4` at commit 1290810,
on an empty build folder, gave SIGNOFF PASS for `signoff/dce_compact.toml`
with the part's locked limits (die 20,575 um2, aspect 1.6), 31 checks passed
and the four faults caught, and the floorplan check's case, the gate enable
proof, the spare-cell check and every own check passed on the same layout,
each case failing as it should. Setup is +87.6 ps at SS (release 1.3:
+124.0), power 35.41 mW (35.25). Global route left 18 gcell edges over the
router's quarter reserve on M6 at way 1's pin edge, none short of tracks,
and detailed routing ended with no violation. Release 1.4 is tag `v1.4`
(commit cf3c2bb): from a fresh clone of it beside the locked files, with an
empty build folder, `make signoff` gave SIGNOFF PASS for all five
configurations (`dce`, `dce_eco`, `dce_1g`, `dce_lp`, `dce_compact`) in
6,197 s, with `lock` judged and `record` passed in each (18 of 18 for the
compact part), and every own check and case, equivalence job, insertion
check, tick run, gate enable proof, spare-cell check and duty run passed;
`signoff run signoff/dce_compact.toml --release` gave SIGNOFF PASS (run
`release-1.4`). The clone's final DEFs of releases 1.0 to 1.3 are identical,
by SHA-256, to release 1.3's, and the compact part's to run `compact-1.4`'s.
CI (`.ci/run`, empty HOME, fresh clone) took 634 s at commit 2c1f044 with
nothing else running.

Release 1.3 is the low-power 900 MHz part, described in
[doc/low_power.rst](doc/low_power.rst). It is release 1.1's function with a
strong clock gate in each SRAM wrapper (`lp/rtl.patch`, applied after the
change order's patches to a copy in `build/lp/src`) and 480 spare cells in
30 groups, laid out in `build/lp` by the same flow scripts with the part's
settings. The back-pointer banks' gates open on their exact chip enables, the
table ways' on an enable built from flip-flops that holds the exact one.
Its outline, pins and pin order are those of release 1.1's final layout, and
its mean clock insertion is within 4.3 ps of release 1.1's at SS and FF.
Its figures are in the third table below.

The low-power part is **signed off**: run `lp-1.3` at commit 2cacc52 gave
SIGNOFF PASS for `signoff/dce_lp.toml`, with the locked limits of the part,
at 35.25 mW against the goal of 38.0 mW (47.08 mW in release 1.1), and the
insertion check, the gate enable proof, the spare-cell check, the duty run
and every own check passed on the same layout. Release 1.3 is tag `v1.3`
(commit cd12674): from a fresh clone of it beside the locked files, with an
empty build folder, `make signoff` gave SIGNOFF PASS for all four
configurations (`dce`, `dce_eco`, `dce_1g`, `dce_lp`), with `lock` judged and
`record` 17 of 17 in each, and every own check, equivalence job, insertion
check, tick run, gate enable proof, spare-cell check and duty run passed;
`signoff run signoff/dce_lp.toml --release` gave SIGNOFF PASS (run
`release-1.3`). The clone's 900 MHz, change order and 1.0 GHz final DEFs are
identical, by SHA-256, to those of a fresh clone of `v1.2`, and its figures
for the part are those of run `lp-1.3`. The figures of the earlier releases
below are unchanged.

Release 1.2 is tag `v1.2`: the 1.0 GHz speed grade, described in
[doc/grade.rst](doc/grade.rst). It is release 1.1's function (the 1.0 RTL
with the change order's patch, applied to a copy in `build/g1/src`), laid
out anew in `build/g1` by the same flow scripts with the grade's settings,
for `clk_core` at 1.0 ns and `clk_cfg` at 2.0 ns. Its constraints are made
by make from the 900 MHz ones, with the two periods alone changed. Its
outline, pins and pin order are those of the 900 MHz layout, and its mean
clock insertion is within 7.3 ps of release 1.1's at SS and FF. The port
budgets stay in nanoseconds. The RTL is unchanged in the tag; the grade as
built now carries the walker's mend, and its figures are in the table of
run `g1-ways` below.

The 1.0 GHz grade is **signed off**: run `g1-1.2` at commit ce52095 gave
SIGNOFF PASS for `signoff/dce_1g.toml`, with the locked limits of the grade,
and every own check, the insertion check and the timer tick run passed on the
same layout. Its figures are in the second table below. From a fresh clone
of `v1.2` (commit f75fdac) beside the locked files, `make signoff` gave
SIGNOFF PASS for `signoff/dce.toml`, `signoff/dce_eco.toml` and
`signoff/dce_1g.toml`, with `lock` judged and `record` 17 of 17 in each,
and every own check, the change's equivalence job, the insertion check and
the tick run passed; `signoff run signoff/dce_1g.toml --release` gave
SIGNOFF PASS (run `release-1.2`). The clone's three final DEFs are identical
to those of the working builds.

Release 1.1 is tag `v1.1`. It is release 1.0 (tag `v1.0`, commit e9ee516)
with one change, made by change order on the routed 1.0 database and
described in [doc/eco.rst](doc/eco.rst). In 1.0, `ing_ready` was still high
in the cycle after the edge E that samples `rst_core_n` low, so a command
taken at E + 1 was accepted and then flushed by the engine reset, and the
sender counted it as delivered. In 1.1 the ready is gated by the reset's pin
capture, and no command is taken from E + 1 until the SRAM clear has ended.
The change is one AND gate on the routed layout. The 1.0 RTL and scripts are
unchanged: the RTL and testbench changes are patches in `eco/`, applied to a
copy in `build/eco/src`, and the layout change is `flow/eco_ready.tcl`.

Release 1.1 is **signed off**: run `eco-1.1` at commit a8e5a7b gave
SIGNOFF PASS for `signoff/dce_eco.toml` at `dce`, and every own check passed
on the same layout (`make own-eco`). The 1.0 configuration `signoff/dce.toml`
still gives SIGNOFF PASS on the 1.0 layout. The flow scripts took the grade's
settings as variables in release 1.2; every default is the 900 MHz value, and
the 900 MHz DEFs rebuilt after that change are identical to those before.
The 900 MHz figures below come from run `eco-1.1` and its own checks. The
outline is fixed for both grades: a die of 206.496 x 129.060 um
(26,650.4 um2) around a core of 202.176 x 124.740 um (25,219.4 um2).

### Compact 900 MHz with exact table-way gates and the walker's mend, release 1.6

The figures below come from run `compact-power-ways` (layout with the
inputs of commit b656bef, sign-off with `--record`), sign-off's timing
tables of that run, and the checks of `make compact-power-signoff` and the
own checks on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power in the workload, TT (estimate) | <= 34.0 mW | 33.45 mW (release 1.5: 35.41) | compact-power-ways |
| Way-enable path group, setup at SS | >= +20 ps | +203.7 ps | compact-power-ways |
| Way-enable path group, hold at FF | >= 0 | +101.7 ps | compact-power-ways |
| Share divider's own worst path, setup at SS | >= +87.6 ps | +145.9 ps | compact-power-ways |
| Setup at SS, 5% OCV, both modes | >= 0 | +142.1 ps | compact-power-ways |
| Hold at SS and FF | >= 0 | +16.7 ps (FF) | compact-power-ways |
| Hold at the 848 macro input pins, FF | >= 0 | +26.5 ps (`u_bptr.banks[0]` `addr_in[2]`; release 1.5: +23.3), setup into them +159.4 ps at SS (release 1.5: +117.2) | compact-power-ways |
| gcell edges over the router's reserve, M6 and M7 | 0 | **10** and 0, all with free tracks (release 1.4: 18 on M6); a listed miss | compact-power-ways |
| Mean insertion against release 1.5, SS and FF | within 10 ps | `clk_core` +5.3 and +3.3 ps, `clk_cfg` -1.6 and -0.7 ps | compact-power-ways |
| Ports, pins, pin order, outline against release 1.5 | no change | no change (`frozen`) | compact-power-ways |
| Walker's blocked-record cases | pass; 1 and 2 fail without the mend | pass (bench and gate level); fail on the unmended walker | compact-power-ways |
| Static IR drop, SLVT share, straps on M6 and M7 | <= 3%; <= 28%; <= 25% each | 0.74%; 5.08%; 7.11% and 6.35% | compact-power-ways |
| Shapes above M7 | none | none | compact-power-ways |
| DRC | no class beyond a stock block's, four draws | four draws of 46 of 228 windows (default, `--seed` 2 to 4), clean | compact-power-ways |
| Scan chains, four-state reset | 8, no unknown output | 8 of 8, 0 unknown | compact-power-ways |
| Faults caught | every `[[fault]]` | 5 of 5 | compact-power-ways |
| Coverage, mutants all and control | >= 90%; >= 85%, >= 70% | 100%; 90.0%, 90.0% | compact-power-ways |
| Cells | at most 52,000 | 29,488 in sign-off's synthesis | compact-power-ways |

### Compact 900 MHz, release 1.5

The figures below come from run `compact-eco-1.5` (commit f9274c9) and its
own checks on the same layout; the path figures of the flow come from
`build/compact_eco/flow/6_final.log`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, moved, resized by the change | 0 each | 0, 0, 0, 0 | compact-eco-1.5 |
| Nets rerouted by the change | <= 5 | 5 | compact-eco-1.5 |
| Frozen cells and fill, ports, pins, pin order, outline, clock tree against release 1.4 | no change | no change | compact-eco-1.5 |
| Held masks V5, M6, V6, M7 | no change | no change | compact-eco-1.5 |
| Setup at SS, 5% OCV, both modes | >= 0 | +87.6 ps (release 1.4: +87.6) | compact-eco-1.5 |
| Hold at SS and FF | >= 0 | +19.2 ps (FF) | compact-eco-1.5 |
| Hold at the 848 macro input pins, FF | >= 0 | +23.3 ps | compact-eco-1.5 |
| `ing_ready` against the west budget, setup at SS and FF | >= 0 | +153.9 ps and +410.9 ps, from the `CONTROL` register (release 1.4: +323.0 ps at SS, from the reset capture) | compact-eco-1.5 |
| `ing_ready` hold at SS and FF | >= 0 | +295.9 ps and +141.1 ps | compact-eco-1.5 |
| `CONTROL` into the queue's registers, setup and hold (flow, extracted) | >= 0 | +239.2 ps at SS, +142.2 ps at FF | compact-eco-1.5 |
| Slew, capacitance, fanout | Liberty and SDC | no miss | compact-eco-1.5 |
| Power in the workload, TT (estimate) | <= 38.0 mW | 35.41 mW | compact-eco-1.5 |
| Static IR drop | <= 3% | 0.65% | compact-eco-1.5 |
| Throughput, latency | >= 450 M/s; <= 14 cycles, no spread | 450.05 M/s; 13 cycles, spread 0 | compact-eco-1.5 |
| Shapes on M8, M9, V7, V8 | none | none (routing check, own GDS check) | compact-eco-1.5 |
| Die area, aspect | 20,575 to 20,576 um2, 1.59 to 1.61 | 20,575.3 um2, 1.600 | compact-eco-1.5 |
| Faults caught | every `[[fault]]` | 4 of 5 in the whole run, 5 of 5 after the power fault's command was corrected | compact-eco-1.5 |
| Coverage, lines and branches | >= 90% | 100% and 100% | compact-eco-1.5 |
| Mutants, all and control | >= 85%, >= 70% | 100%, 90% | compact-eco-1.5 |
| Equivalence of the final netlist with the patched RTL | proof | proved (`make compact-eco-equivalence`) | compact-eco-1.5 |
| Spare cells in use, all others tied and open | the listed two | 2 in use, 494 tied and open | own check, compact-eco-1.5 |
| Release 1.4's final netlist, registers run | fails at W + 1 | 42 failures, all at W + 1 | gate-level run, compact-eco-1.5 |
| Release 1.5's final netlist, registers run | passes | passes | gate-level run, compact-eco-1.5 |
| Clock insertion, mean and skew, `clk_core` SS and FF | release 1.4's | 211.1 ps and 43.2 ps; 122.0 ps and 26.1 ps | own figures, compact-eco-1.5 |
| Clock insertion, mean and skew, `clk_cfg` SS and FF | release 1.4's | 216.6 ps and 4.2 ps; 123.8 ps and 5.5 ps | own figures, compact-eco-1.5 |
| SLVT share, straps on M6 and M7, gated flip-flops | <= 28%; <= 25% each; >= 85% | 4.76%; 7.11% and 6.35%; 98.9% | own checks, compact-eco-1.5 |
| Scan chains, four-state reset | 8, no unknown output | 8 of 8, 0 unknown | own checks, compact-eco-1.5 |
| Cells | at most 52,000 | 28,478 in sign-off's synthesis (patched RTL with the spare cells) | compact-eco-1.5 |

### Compact 900 MHz, release 1.4

The figures below come from run `compact-1.4` (commit 1290810) and its own
checks on the same layout; run `release-1.4` (tag `v1.4`, commit cf3c2bb)
gave the same sign-off figures on a fresh clone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die area, aspect | 20,575 to 20,576 um2, 1.59 to 1.61 | 20,575.3 um2, 1.600 | compact-1.4 |
| Power in the workload, TT (estimate) | <= 38.0 mW | 35.41 mW (35.25 mW in release 1.3) | compact-1.4 |
| Setup at SS, 5% OCV, both modes | >= 0 | +87.6 ps | compact-1.4 |
| Hold at SS and FF | >= 0 | +19.2 ps (FF) | compact-1.4 |
| Hold at the 848 macro input pins, FF | >= 0 | +23.3 ps | compact-1.4 |
| Slew, capacitance, fanout | Liberty and SDC | no miss | compact-1.4 |
| Port budgets (west 450 ps, east 500 ps, north 1.0 ns) | met | met (`sdc` delays as locked, `slack` at every corner) | compact-1.4 |
| Throughput in the workload | >= 450 M/s | 450.05 M/s | compact-1.4 |
| Latency, every command type | <= 14 cycles, no spread | 13 cycles, spread 0 | compact-1.4 |
| Static IR drop | <= 3% | 0.65% | compact-1.4 |
| Shapes on M8, M9, V7, V8 | none | none (routing check, own GDS check) | compact-1.4 |
| Macro area | 8,426 to 8,428 um2 | 8,426.9 um2 | compact-1.4 |
| Frozen ports and pin order against release 1.3 | no change | no change | compact-1.4 |
| Faults caught | every `[[fault]]` | 4 of 4 | compact-1.4 |
| Coverage, lines and branches | >= 90% | 100% and 100% | compact-1.4 |
| Mutants, all and control | >= 85%, >= 70% | 100%, 90% | compact-1.4 |
| Cells | at most 52,000 | 28,267 in sign-off's synthesis | compact-1.4 |
| SLVT share of instances | <= 28% | 4.76% | own check, compact-1.4 |
| Straps on M6 and M7 tracks | <= 25% each | 7.11% and 6.35% | own check, compact-1.4 |
| Outline and utilization | 1.6:1; final at least 66% | 1.600; 67.7% at start, 69.4% placed, 73.1% final | own check, compact-1.4 |
| Clock-gated flip-flops | >= 85% | 98.9% | own check, compact-1.4 |
| Scan chains | 8, shift through each | 8 of 8 | own check, compact-1.4 |
| Four-state reset | no unknown control output | 0 unknown | own check, compact-1.4 |
| SRAM gate enable holds the chip enable | proof | proved for both units | own check, compact-1.4 |
| Spare cells, every cell within 20 um of a group | 1% to 2% of instances | 496 cells in 31 groups (1.37%), farthest 16.1 um | own check, compact-1.4 |
| Floorplan: aspect, channels, placed utilization | 1.6 within 1%, 23 to 25 um, 66% to 76% | 1.600, 23.89 um, 69.4% | floorplan check, compact-1.4 |
| Clock insertion, mean and skew, `clk_core` SS and FF | stated for the top | 211.1 ps and 43.2 ps; 122.0 ps and 26.1 ps | own figures, compact-1.4 |
| Clock insertion, mean and skew, `clk_cfg` SS and FF | stated for the top | 216.6 ps and 4.2 ps; 123.8 ps and 5.5 ps | own figures, compact-1.4 |
| Directed runs of parameter sample points and a refused setup | pass, case fails | pass, case fails | `make directed`, compact-1.4 sign-off's extra bench and fault |

### 900 MHz, release 1.1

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

### 1.0 GHz grade with the walker's mend, as built now

The figures below come from run `g1-ways` (layout built at commit a88a1c4,
views of commit 11acc4c, sign-off with `--record`) and the checks of `make
g1-signoff` on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 1.0 ns | >= 0 | +40.7 ps (share divider; release 1.2: +80.6) | g1-ways |
| Hold at SS and FF | >= 0 | +16.0 ps | g1-ways |
| Slew, capacitance, fanout | Liberty and SDC | no miss | g1-ways |
| Throughput in the workload | >= 500 M/s | 500 M/s | g1-ways |
| Latency, every command type | <= 14 cycles, no spread | 13 cycles, spread 0 | g1-ways |
| Static IR drop | <= 3% | 1.11% | g1-ways |
| Power in the workload (estimate) | none | 52.30 mW (release 1.2: 52.31) | g1-ways |
| Frozen ports, pins, pin order, outline against the 900 MHz layout | no change | no change | g1-ways |
| Mean clock insertion against release 1.1, SS and FF | within 10 ps | within 7.8 ps | own check, g1-ways |
| Timer tick at 1.0 ns, reset value and 6874 | 12,376 ns and 13,750 ns | 12,376 ns and 13,750 ns | own run, g1-ways |
| Walker's blocked-record cases | pass; 1 and 2 fail without the mend, 3 fails on a hold-once walk | pass (bench and gate level); fail as stated | g1-ways |
| Faults caught | every `[[fault]]` | 2 of 2 | g1-ways |
| Coverage, lines and branches | >= 90% | 100% and 100% | g1-ways |
| Mutants, all and control | >= 85%, >= 70% | 100%, 90% | g1-ways |
| DRC | no class beyond a stock block's, four draws | four draws of 55 of 273 windows (default, `--seed` 2 to 4), clean | g1-ways |
| SLVT share of instances | <= 28% | 4.45% | own check, g1-ways |
| Straps on M6 and M7 tracks | <= 25% each | 7.14% and 6.20% | own check, g1-ways |
| Outline | the 900 MHz die | 1.600, 55.5% final | own check, g1-ways |
| Clock-gated flip-flops | >= 85% | 98.9% | own check, g1-ways |
| Scan chains | 8, shift through each | 8 of 8 | own check, g1-ways |
| Four-state reset | no unknown control output | 0 unknown | own check, g1-ways |
| Cells | at most 52,000 | 26,124 in sign-off's synthesis | g1-ways |

### 1.0 GHz, release 1.2

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 1.0 ns | >= 0 | +80.6 ps | g1-1.2 |
| Hold at SS and FF | >= 0 | +16.5 ps | g1-1.2 |
| Slew, capacitance, fanout | Liberty and SDC | no miss | g1-1.2 |
| Throughput in the workload | >= 500 M/s | 500 M/s | g1-1.2 |
| Latency, every command type | <= 14 cycles, no spread | 13 cycles, spread 0 | g1-1.2 |
| Static IR drop | <= 3% | 1.11% | g1-1.2 |
| Power in the workload (estimate) | none | 52.3 mW (47.1 mW at 900 MHz) | g1-1.2 |
| Frozen ports, pins, pin order, outline against the 900 MHz layout | no change | no change | g1-1.2 |
| Mean clock insertion against release 1.1, SS and FF | within 10 ps | within 7.3 ps | own check, g1-1.2 |
| Timer tick at 1.0 ns, reset value and 6874 | 12,376 ns and 13,750 ns | 12,376 ns and 13,750 ns | own run, g1-1.2 |
| Faults caught | every `[[fault]]` | 2 of 2 | g1-1.2 |
| Coverage, lines and branches | >= 90% | 100% and 100% | g1-1.2 |
| Mutants, all and control | >= 85%, >= 70% | 100%, 90% | g1-1.2 |
| SLVT share of instances | <= 28% | 4.72% | own check, g1-1.2 |
| Straps on M6 and M7 tracks | <= 25% each | 7.14% and 6.20% | own check, g1-1.2 |
| Outline | the 900 MHz die | 1.600, 55.3% placed | own check, g1-1.2 |
| Clock-gated flip-flops | >= 85% | 98.9% | own check, g1-1.2 |
| Scan chains | 8, shift through each | 8 of 8 | own check, g1-1.2 |
| Four-state reset | no unknown control output | 0 unknown | own check, g1-1.2 |
| Cells | at most 52,000 | 25,566 synthesized | g1-1.2 |

### Low-power 900 MHz, release 1.3

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power in the workload, TT (estimate) | <= 38.0 mW | 35.25 mW (47.08 mW in release 1.1) | lp-1.3 |
| Setup at SS, 5% OCV | >= 0 | +124.0 ps | lp-1.3 |
| Hold at SS and FF | >= 0 | +17.4 ps | lp-1.3 |
| Hold at the 848 macro input pins, FF | >= 0 | +26.2 ps | lp-1.3 |
| Slew, capacitance, fanout | Liberty and SDC | no miss | lp-1.3 |
| Throughput in the workload | >= 450 M/s | 450.05 M/s | lp-1.3 |
| Latency, every command type | <= 14 cycles, no spread | 13 cycles, spread 0 | lp-1.3 |
| Static IR drop | <= 3% | 0.65% | lp-1.3 |
| Frozen ports, pins, pin order, outline against release 1.1 | no change | no change | lp-1.3 |
| Mean clock insertion against release 1.1, SS and FF | within 10 ps | within 4.3 ps | own check, lp-1.3 |
| Spare cells, every cell within 20 um of a group | 1% to 2% of instances | 480 cells (1.4%), farthest 18.0 um | own check, lp-1.3 |
| Gate enable holds the chip enable | proof | proved for both units | own check, lp-1.3 |
| Faults caught | every `[[fault]]` | 2 of 2 | lp-1.3 |
| Coverage, lines and branches | >= 90% | 100% and 100% | lp-1.3 |
| Mutants, all and control | >= 85%, >= 70% | 100%, 90% | lp-1.3 |
| SLVT share of instances | <= 28% | 4.15% | own check, lp-1.3 |
| Straps on M6 and M7 tracks | <= 25% each | 7.14% and 6.20% | own check, lp-1.3 |
| Outline | release 1.1's die | 1.600, 55.6% placed | own check, lp-1.3 |
| Clock-gated flip-flops | >= 85% | 98.9% | own check, lp-1.3 |
| Scan chains | 8, shift through each | 8 of 8 | own check, lp-1.3 |
| Four-state reset | no unknown control output | 0 unknown | own check, lp-1.3 |
| Cells | at most 52,000 | 25,628 synthesized, 28,181 with the spare cells after placement | lp-1.3 |

Open items and known weaknesses:
- Release 1.5: DRC ran on four draws of 46 of the die's 228 windows
  (default and `--seed` 2 to 4), with no violation; undrawn windows were not
  checked, and whether the change lay in a drawn window is not known. The
  router's own rule check covered the whole layout. The testbench's write of `CONTROL` can
  only be taken at a `clk_cfg` edge, so W is always the second edge of a
  slot; the registers run varies the commands offered against W instead. It
  does not write `CONTROL` at the edge of a register reset or during an
  engine reset, and the other runs still skip eight cycles round a write.
  A reset of the registers returns `ENABLE` to 1 at the first `clk_cfg` edge
  after it begins, while the reset goes on; the interface now says so.
- Release 1.5: the gate takes the `CONTROL` register's QN net, because the
  net after its inverter runs on M6 and M7. The old path from the queue's
  ready and the reset capture to `ing_ready` lost about 99 ps at SS to the
  two spare cells and their wires (+195.0 ps left on the flow's extraction).
  The own spare-cell check's allowance wants every input of a listed cell
  off the ties, so an AO22 used with one pair tied low, which the plan also
  allows, would fail it. Sign-off's `rtl` check leaves 35 of 23,090 compare
  points to random runs; its `equiv` check and the equivalence job are
  proofs.
- Compact part: global route left 18 gcell edges over the router's quarter
  reserve on M6 over way 1's pin edge (read data of ways 0 to 2 crossing
  way 1), none short of tracks; detailed routing was clean. A region that
  keeps each way's read gates in its own channel was not tried. DRC ran on
  four draws of 46 of the die's 228 windows (default and `--seed` 2 to 4),
  with no violation; undrawn windows were not checked. Setup margin is
  +87.6 ps, 36 ps less than release 1.3's.
- Compact part: sign-off's `bench` check runs the part's own testbench; the
  directed runs (the extra bench) are run by `coverage`, by CI and by
  `make directed`, not by `bench`. The params run sees a read one cycle
  early only for parameters read at odd cycles and one cycle late only for
  even ones, since a write lands every second cycle, and it writes no
  parameter around a walker visit. `frozen` compares ports and pin order
  only; the pin places are the part's own, and the scaled table is checked
  by the routing check and the frozen fault, not against a second source.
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
  estimates, as are power and IR drop, which take the specification's SRAM
  powers.
- 1.0 GHz grade: DRC ran on four draws of 55 of 273 windows (default and
  `--seed` 2 to 4) in release 1.2 and in run `g1-ways`, with no
  violation; undrawn windows were not checked. In
  release 1.2 the timing models gave a `clk_core` tree path 29 ps longer at
  SS than the 900 MHz models (264.3 against 235.4 ps), because one SRAM
  clock pin was the latest sink; in the grade as built now it is 246.8 ps
  and the mean register insertion is within 7.8 ps of release 1.1's
  (`doc/integration.rst`). The timer tick
  run measures with `INCREASE_PERIOD` at 1 and all 1,024 records valid, so a
  fault that tied the tick to the period setting would not show there.
- The grade's sign-off takes about 35 minutes, 23 of them in its two faults,
  of which the constraint fault times the layout again at every corner.
- Low-power part: DRC ran on four draws of 55 of 273 windows (default and
  `--seed` 2 to 4), with no violation; undrawn windows were not checked.
  The table ways' gates open on an enable from flip-flops, in 61% to 64% of
  cycles against 38% to 44% for their chip enables; the exact enable would
  save about 2.1 mW more and was not tried, because it would be a new path
  from back-pointer read data into the gate's enable.
- No mutant drawn on the part's RTL widens an SRAM gate's enable, and no
  bench shows such a change at the ports; the gate enable proof holds the
  enable to at least the chip enable, and the power goal with its fault
  judges the gates held open. No extra bench was added.
- The timer holds a gate shut when its enable is tied low, so the part's
  shift constraints set the spare gates' tied enables to 1 to time the spare
  flops' shift paths, and the hand-off shift constraints carry that line. The
  flow's endpoint check accepts the spare flops' untimed pins in `func`; that
  allowance has no bad-input case of its own.
- Release 1.2's hand-off constraints (`views/1g/dce_func.sdc`) declared the
  900 MHz periods, because the views took the 900 MHz constraints for every
  part. The views now take each build's own, and `views/1g` holds the grade's
  at 1.0 ns (review row G6). The tag `v1.2` keeps the old file.
- The low-power and compact parts' `files.synth` is the netlist written
  after the spare cells went in, so sign-off's `equiv` check compares the
  layout from placement on. Each laid-out part's synthesized and placed
  netlists are proved against its RTL by the project's equivalence job in
  CI, in its own build folder, and sign-off's `rtl` check compares the
  final netlist with the RTL.
- Release 1.6: the capture and forwarding cells of the table ways are not
  on their way's side of the channel, as review row P2's fix asks; with
  them there the route left 121 M6 edges over the reserve (run
  `compact-power-trial`). Only the ways' input cells are kept there, and only
  during global placement, so the hold buffers on the ways' inputs and the
  spare groups are not grouped.
- Release 1.6: global route leaves 10 gcell edges over the router's
  reserve on M6 (target 0), all over way 1's western edge, each with free
  tracks; detailed routing ended with no violation (pending row
  `compact-power-reserve`, run `compact-power-ways`). The nets there cross
  over ways 1 and 2 at the heights of write-data bits; each way now takes
  its own walker pointer, eight more nets across. The first layout of the
  same RTL, with `clk_cfg`'s tree-stage setting at 250.5 ps, left none but
  put `clk_cfg` 10.4 ps after release 1.5's at SS; at 241.0 ps it left 2,
  but with the route stages' setup margin of 40 ps the share divider ended
  23 ps below release 1.5's slack, and the margin of 90 ps that mends that
  leaves 10. Seven of the 21 nets over those edges are outputs of hold
  buffers that repair placed in the eastern channel with loads in the
  western one, so those bits cross twice; keeping each hold buffer on its
  driver's side was not tried.
- Walker's mend: a way that the commands read in every slot holds the
  turn, and its records then wait while the spare way walks the other
  three; the interface states that limit. B, the slots in which the
  candidate's way is busy, has no bound of its own, so the age is exact
  only while the stated sum holds. The three blocked-record cases check one
  stream period (every fourth slot), three refused setups and three pairs
  of refused setups, not other phases, and no run checks the bound of
  1,023 + B slots in general.
- Walker's mend: on the unmended walker the walker run fails 223 checks
  on either part, and on the hold-once walk 200: the cases' own lines,
  which the targets require, and the model's comparisons of flow and
  record updates and counters, which fail wherever the mended model walks
  differently. The targets allow no other failure, but they do not show
  the cases failing against a model that otherwise matches the walk under
  test.
- The table ways' gate enable proof of release 1.6 ran, and passed, on a
  pair top that still named ports the table no longer had (`candidate_set`
  and the read-candidate outputs) and left the new ones unconnected; the
  reader did not stop on the unknown ports. The implication proof, read by
  another reader, stopped on them, and the pair top was mended before any
  recorded run. The gate proof's script does not check that every port of
  the table is connected.
- Release 1.6 and the mended grade: DRC ran on four draws each (default
  and `--seed` 2 to 4; 46 of 228 and 55 of 273 windows a draw), with no
  violation; undrawn windows were not checked, and no release run was made
  on these layouts.
- Release 1.6: in the layout before the mend the share divider's worst
  path gained 48.1 ps of data path and 8.7 ps of clock over release 1.5's,
  through differently mapped first stages and two fewer full adders; how
  much came from the mapping and how much from the wires was not separated
  (`runs/compact-power-1.6`). The per-way walker's layout keeps a route
  margin of 90 ps for the divider's sake (+145.9 ps in sign-off); its path
  was not read in full.
- Release 1.6: sign-off's mutant check leaves three survivors of all
  mutants on the part's RTL (27 of 30 caught, bar 26): a late-enable term
  stuck at 1 in way 0 that widens the gate after a teardown, the same term
  of the spare way's gate, and way 3's spare term held at 1, which opens
  its gate in every cycle. None shows at the ports, so no bench run can
  catch them; the implication proof catches each form by a case, the
  first in all four ways rather than in way 0 alone. Control survivors:
  the capture gate's enable stuck at 1 and `s_axi_wvalid` stuck at 1 in the
  register unit's write accept.
- Release 1.6: the part's path check (`make compact-power-paths`) reads the
  flow's extraction, which gives the divider 9 ps less than sign-off's in
  run `compact-power-ways`, so its divider bound is release 1.5's figure on the same
  extraction (+71.4 ps), not +87.6 ps. The +87.6 ps target is read from
  sign-off's timing tables.
- Release 1.6: the hand-off constraint check now compares only
  register-to-register hold at FF; the part's shift constraints read a scan
  input's hold 1.04 ps lower than the project's at FF, because the
  reference register there differs.
- Release 1.6: the implication proof's case for an enable wider than the
  chip enable shows that the proof fails, not which of its two bounds
  failed.
- The part's `clk_core` skew at SS is 52.2 ps against 36.6 ps in release 1.1,
  within the clock checks; the power fault runs sign-off's power check twice
  and takes about 10 minutes of the part's sign-off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks (lock, design, bench, coverage, mutants) on the 1.0 RTL and
on the change order's patched copy, the stack
derivation's check and its bad case, the flow through global placement with
its stage checks and the floorplan and scan check, the equivalence checks
of the synthesized and the placed netlist (only a proof passes) with the
job's finding cases, and sign-off's early check on the placed DEF. For the
1.0 GHz grade it runs the same set (`make g1-ci`): sign-off's function
checks at 1.0 ns with mutants, since the walker's mend makes its RTL differ
from release 1.1's, the constraint rule
and its case, the timer tick run and its case, the grade's flow through
placement with its checks, and the equivalence proofs and early check on
the grade's netlists. The grade's pins come from the routed 900 MHz layout,
so CI also routes that layout. For the low-power part it runs the same set
with mutants, since its RTL differs from release 1.1's (`make lp-ci`), and
adds the gate enable proof with its case and the spare-cell check with its
cases on the placed DEF. The part's pins come from release 1.1's final
layout, which CI also builds. For the compact part it runs its flow through
placement with the stage and floorplan checks and their cases (the released
parts' ranges must fail it), the equivalence proofs of its synthesized and
placed netlists, the spare-cell check with its cases on the
placed DEF, the two directed runs and their case, and sign-off's early check
on the placed DEF; its function checks are release 1.3's, on the same RTL.
Its pins come from release 1.3's final layout, which CI also builds.
For release 1.5 it runs sign-off's function checks with mutants on the
change's patched copy, since its RTL differs from release 1.4's, and the
testbench case on release 1.4's RTL (`make compact-eco-ci-function`).
For release 1.6 it runs sign-off's function checks with mutants on the
part's copy and the three proofs with their cases (`make
compact-power-ci-function`), and the part's flow through placement with the
floorplan check and its cases, the equivalence proofs of its synthesized
and placed netlists with its RTL in its own build folder, and sign-off's
early check on its placed DEF (`make compact-power-ci-layout` and
`compact-power-ci-early`). `make ci` runs these as six streams side by
side (function checks, the change order's function checks, release 1.6's
function checks and proofs, layouts up to the compact part's, release 1.6's
layout, early checks), sign-off's checks with six jobs; a stream that
rebuilds a source folder waits until the function checks that read it have
ended, and the source copies that two streams make are written first. `make g1-ci` and `make lp-ci` run one part's set in
sequence.

| Command | What it does |
|---|---|
| `make` | the layout to GDS, with pictures after placement, tree and routing |
| `make signoff` | rebuilds every layout to GDS with its views, then runs four streams side by side, each sign-off run on four cores: `signoff run` on `signoff/dce.toml` and `signoff/dce_eco.toml`, the change's equivalence job and the own checks on the change's layout; the 1.0 GHz grade's (`make g1-signoff`); the compact part's (`make compact-signoff`) and release 1.5's (`make compact-eco-signoff`); and release 1.6's (`make compact-power-signoff`) followed by the low-power part's (`make lp-signoff`) |
| `make compact-power`, `make compact-power-views` | release 1.6 to GDS in `build/compact_power/flow`, and its hand-off views in `build/compact_power/views` |
| `make compact-power-signoff` | `signoff run signoff/dce_compact_power.toml`, the insertion check against release 1.5, the three proofs with the spare-term cases, the duty run, the reserve check, the enable and divider paths, the floorplan case, the spare-cell check, the walker's cases on the unmended walker and the own checks with the clock figures, each with its case |
| `make compact-power-ci-layout`, `make compact-power-ci-early` | release 1.6's part of CI: the flow through placement with the floorplan check and its cases, the equivalence proofs of the synthesized and placed netlists, and sign-off's early check on the placed DEF |
| `make walker-bench-case` | the walker run on copies of the grade and release 1.6 without the walker's RTL mend, which must fail with cases 1 and 2's own lines (part of `g1-signoff` and `compact-power-signoff`) |
| `make walker-bench-case-hold` | the walker run on the grade's copy with a walk that holds a due candidate for one slot, once (`tests/cases/walker/hold_once.patch`), which must fail with case 3's own lines (part of `g1-signoff`) |
| `make compact-power-spare-list` | release 1.6's spare-cell list (`doc/compact_power_spare_cells.rst`) |
| `make compact-power-groups`, `make compact-power-groups-case` | power by group (clock, sequential, combinational, macros) from the last `dce_compact_eco` and `dce_compact_power` sign-off runs' tables of instances, and its case that fails |
| `make g1`, `make g1-views` | the 1.0 GHz grade to GDS in `build/g1/flow`, and its hand-off views in `build/g1/views` |
| `make g1-signoff` | `signoff run signoff/dce_1g.toml`, the insertion check, the timer tick run with their cases, the walker's cases on the unmended walker and on the hold-once walk, and the own checks on the grade's layout |
| `make g1-trial` | release 1.1's layout timed under the grade's constraints |
| `make lp`, `make lp-views` | the low-power part to GDS in `build/lp/flow`, and its hand-off views in `build/lp/views` |
| `make lp-signoff` | `signoff run signoff/dce_lp.toml`, the insertion check, the gate enable proof, the spare-cell check with their cases, the duty run and the own checks on the part's layout |
| `make lp-spare-list` | the spare-cell list of the integration notes, from the part's final layout |
| `make compact`, `make compact-views` | the compact part to GDS in `build/compact/flow`, and its hand-off views in `build/compact/views` |
| `make compact-signoff` | `signoff run signoff/dce_compact.toml`, the floorplan check's released-ranges case, the gate enable proof, the spare-cell check with their cases, and the own checks with the clock figures on the part's layout |
| `make compact-spare-list` | the part's spare-cell list (`doc/compact_spare_cells.rst`), from its final layout |
| `make compact-eco`, `make compact-eco-views` | release 1.5: the change order on the compact part's routed database in `build/compact_eco/flow`, with GDS and pictures, and its hand-off views in `build/compact_eco/views` |
| `make compact-eco-signoff` | `signoff run signoff/dce_compact_eco.toml`, the equivalence job, the spare-cell check with the cells in use and its cases, the testbench case on release 1.4's RTL, the registers run on release 1.4's and 1.5's final netlists, and the own checks with the clock figures |
| `make compact-eco-spare-list` | release 1.5's spare-cell list (`doc/compact_eco_spare_cells.rst`), marking the cells in use |
| `make directed`, `make directed-case` | the directed runs of the parameter sample points and of a refused setup, and the case that moves the stale-rate sample one cycle |
| `make eco`, `make eco-equivalence` | the change order on the routed 1.0 database, and its final netlist proved against the patched RTL |
| `make own-eco` | the project's own checks on the change's layout |
| `make ci` | the CI checks above |
| `make own-checks`, `make own-cases` | the project's own checks, and each on its bad input |
| `make views`, `make views-cases` | the hand-off views of the change's final layout, each checked, and each check on its bad input |
| `tests/run_bench.sh` | the twelve testbench runs of the released design, built with Verilator as sign-off runs them |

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
- [doc/grade.rst](doc/grade.rst): the release 1.2 speed grade at 1.0 GHz
- [doc/low_power.rst](doc/low_power.rst): the release 1.3 low-power part
- [doc/compact.rst](doc/compact.rst): the release 1.4 compact part, with its plan and floorplan
- [doc/compact_spare_cells.rst](doc/compact_spare_cells.rst): the compact part's spare-cell list, generated
- [doc/compact_eco.rst](doc/compact_eco.rst): the release 1.5 change order on the compact part
- [doc/compact_eco_spare_cells.rst](doc/compact_eco_spare_cells.rst): release 1.5's spare-cell list with the cells in use, generated
- [doc/compact_power.rst](doc/compact_power.rst): the release 1.6 power recovery of the compact part
- [doc/compact_power_spare_cells.rst](doc/compact_power_spare_cells.rst): release 1.6's spare-cell list, generated
- [runs/runs.rst](runs/runs.rst): the layout runs and their records
