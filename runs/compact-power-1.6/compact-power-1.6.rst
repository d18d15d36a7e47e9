Run compact-power-1.6: the power recovery part to GDS and sign-off
==================================================================

The part's layout (``make compact-power``, then ``make compact-power-views``)
in the placement of the third trial (run ``compact-power-trial``), judged by
``signoff run -j 4 signoff/dce_compact_power.toml`` on the working tree that
became commit b82b427, passed 30 checks in 3,417 s (``antenna`` and
``levels`` not applicable) and failed two. ``faults`` passed 4 of 5: the
clean copy's directed runs could not elaborate, because their model list
lacked the super-low-Vt clock gate, so the stale-rate fault had no clean
run to judge against. The part's target now adds the model, and both
directed runs pass on the part's copy. ``record`` failed because
``runs/signoff.csv`` had no row for the configuration yet.

::

   PASS  frozen       4 of 4 items passed, 219 s
   PASS  slack        36 of 36 items passed, 1198 s
   PASS  power        4 of 4 items passed, 1233 s
   PASS  drc          3 of 3 items passed, 2060 s
   PASS  mutants      2 of 2 items passed, 2167 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR faults       4 of 5 items passed, 1234 s
           error stale_rate_read_early: the command fails without the fault: make: *** [compact_power/compact_power.mk:55: compact-power-directed] Error 1
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_throughput_meps=450.05 bench_latency_cycles=13 synth_cells=29247 die_area_um2=20575 core_area_um2=19320 cell_area_um2=5562.2 wire_length_um=3.1134e+05 power_mw=33.23 period_ns=1.111 setup_slack_ns=0.095097 hold_slack_ns=0.016327 ...
   SIGNOFF FAIL dce_compact_power (not signed off): 30 passed; failed: faults, record; not applicable: antenna, levels

Second whole run
----------------

``signoff run -j 4 signoff/dce_compact_power.toml --record`` on commit
e5ddeec (the same layout; the directed runs' model list fixed in b82b427)
gave SIGNOFF PASS in 3,875 s: 31 checks passed, ``antenna`` and ``levels``
not applicable, and ``record`` wrote the part's first 16 figures to
``runs/signoff.csv`` (commit bcb237e)::

   PASS  frozen       4 of 4 items passed, 236 s
   PASS  slack        36 of 36 items passed, 1521 s
   PASS  power        4 of 4 items passed, 1519 s
   PASS  gatesim      24 of 24 items passed, 2201 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1279 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=33.23 period_ns=1.111 setup_slack_ns=0.095097 hold_slack_ns=0.016327 timed_endpoints=31613 ...
   SIGNOFF PASS dce_compact_power: 31 passed; not applicable: antenna, levels, record

Its figures equal the first run's. The mutant check's one survivor of all
mutants is ``~previous_teardown`` stuck at 1 in way 0's late enable
(``dce_table.v`` line 205 of the part's copy): a gate that also opens on a
lookup after a teardown of the same queue pair changes no port, so the
bench cannot see it. The same change, made in all four ways, is the case
``tests/cases/compact_power/teardown_enable.patch``, on which the proof
that each enable implies its chip enable fails (``make
compact-power-exact-proof-case``); the single-way mutant itself was not run
through that proof. Of the control mutants, the capture gate's enable stuck
at 1 (line 274) and ``s_axi_wvalid`` stuck at 1 in the register unit's
write accept survive; neither was given a new test.

Three more DRC draws on the same layout (``signoff run -j 4
signoff/dce_compact_power.toml --only drc --seed N`` for N = 2 to 4, each
with its own ``--out``) passed, each on 46 of the 228 windows, with 23,028,
23,919 and 24,762 markers in the 13 rules that stock blocks break too.

The flow's own summary of the same layout::

   3_3_repair: wns 0.0 tns 0.0 hold 24.7 area 13382.1
   4_1_cts: wns 0.0 tns 0.0 hold 20.0 area 13944.4
   5_1_grt: wns 0.0 tns 0.0 hold 16.4 area 13989.1 overflow 0 short 0
   5_2_route: wns 0.0 tns 0.0 hold 16.4 area 13989.1 drc 0 antenna 0
   6_final: wns 0.0 tns 0.0 hold 15.3 area 13989.1

Paths read from sign-off's timing tables (``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv``)::

   setup SS   +95.1 ps   ing_valid to u_queue.head[16] (port budget)
   enable SS  +199.4 ps  u_table.command_qp_q[3] to u_table.ways[3].way3.u_way3.u_clock_gate/ENA
   enable FF  +79.1 ps   hold, u_walker.candidate[0] to u_table.ways[0].way0.u_way0.u_clock_gate/ENA
   divider SS +136.6 ps  u_share.second_triple[4] to u_share.third_remainder[11]
   hold FF    +16.3 ps   u_table.ways[2].capture_q[107] to u_table.command_hash_tag_q[33]/SI

The 848 macro input pins, read from the timing tables of the second whole
run on the same layout: the worst hold is +22.7 ps at FF
(``u_bptr.banks[0]``, ``addr_in[7]``; release 1.5: +23.3 ps) and the worst
setup into them +149.1 ps at SS (``u_table.ways[0]``, ``addr_in[1]``;
release 1.5: +117.2 ps).

The share divider's worst path in releases 1.4 and 1.5 ran from
``u_share.second_remainder[7]`` to ``u_share.third_remainder[11]`` at
+87.6 ps and was the part's worst. In this layout the divider's worst path
ends on the same register at +136.6 ps, from ``u_share.second_triple[4]``.
The two worst paths, read in full on the flow's extraction at SS by
``make compact-power-paths`` (``paths_base_ss.rpt`` and ``paths_ss.rpt`` in
``build/compact_power/checks``; +71.4 and +125.5 ps there), differ as
follows. The data path is 974.3 ps in release 1.5 and 926.2 ps here
(48.1 ps less); the capture register's clock arrives 41.3 ps before the
launch register's in release 1.5 and 32.6 ps before here (8.7 ps less), and
the setup time is 3.1 ps longer here. After the launch register, release
1.5's path runs through 22 cells, ten of them full adders (466.9 ps, output
slews 44 to 83 ps), and this one through 26, eight of them full adders
(308.0 ps, 49 to 79 ps). The cells before the adders are not the same
cells: the share unit's RTL is unchanged, but this netlist was synthesized
again from the patched RTL and release 1.5's is release 1.4's, and the two
mappings of the divider's first stages differ. The gain is therefore not
one placement with shorter wires; how much of the 48 ps comes from the
mapping and how much from the wires was not separated, and release 1.3's
path, from which the 36 ps were lost, was not read.
The worst setup path is now a port budget path from
``ing_valid``. Hold at FF is 2.9 ps less than release 1.5's +19.2 ps.

Power
-----

Power by macro and for the logic, from the power check's table of
instances (``power/instances.tsv``) in the second whole run on the same
layout, workload run, TT, with the specification's fixed 20.0 mW of the
macros added as sign-off adds it.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.5 (run ``compact-eco-1.5``)
     - Release 1.6
   * - table ways, Liberty (four macros)
     - about 6.8 mW (8.94 mW for all macros less the banks)
     - 4.72 mW (1.18, 1.24, 1.17, 1.13)
   * - back-pointer banks, Liberty (four macros)
     - 2.14 mW
     - 2.14 mW (0.80, 0.79, 0.39, 0.16)
   * - macros' fixed figure
     - 20.0 mW
     - 20.0 mW
   * - logic, leakage included
     - 6.47 mW
     - 6.37 mW, of which the four table-way gates 0.05 mW
   * - total
     - 35.41 mW
     - 33.23 mW

Release 1.5's bank figure is taken equal to release 1.6's, since their
enables and activity are unchanged; its way figure is the rest of its macro
total, so it is an estimate by difference.

The logic by group, from the same tables (``make compact-power-groups``,
``scripts/own/power_groups.py``: clock is the ``ICG`` cells and the tree's
``clkbuf_``/``clkload`` instances, sequential the flip-flops and latches,
combinational every other cell; release 1.5's figures from the power table
of a ``dce_compact_eco`` sign-off run on its unchanged layout in the working
build folder)::

   group          release 1.5   release 1.6
   clock          1.53 mW       1.47 mW
   sequential     2.22 mW       2.24 mW
   combinational  2.73 mW       2.66 mW
   macros         8.94 mW       6.86 mW   (Liberty, without the fixed 20.0 mW)
   total          15.41 mW      13.23 mW

The script fails on a table it cannot read (``make
compact-power-groups-case``: an unparsed figure).

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run ``compact-eco-1.5``)
     - Release 1.6 (this run)
   * - power in the workload run, TT (estimate)
     - 35.41 mW
     - 33.23 mW (goal 34.0)
   * - table ways' gate open, share of cycles
     - 60.8% to 64.3%
     - 38.1% to 43.5%, equal to the chip enables
   * - setup at SS
     - +87.6 ps (share divider)
     - +95.1 ps (port budget); divider +136.6 ps
   * - way-enable path, setup at SS, hold at FF
     - not a path (flip-flop enable)
     - +199.4 ps, +79.1 ps
   * - hold, worst corner (FF)
     - +19.2 ps
     - +16.3 ps
   * - gcell edges over the router's M6 reserve
     - 18 (release 1.4's route)
     - 0
   * - mean insertion ``clk_core``, SS and FF
     - 211.1 ps, 122.0 ps
     - 219.9 ps, 127.2 ps
   * - mean insertion ``clk_cfg``, SS and FF
     - 216.6 ps, 123.8 ps
     - 222.2 ps, 127.6 ps
   * - cells in sign-off's synthesis
     - 28,478
     - 29,247
   * - cell area (sign-off)
     - 5,620 um2
     - 5,562 um2
   * - wire length
     - 292,717 um
     - 311,340 um
   * - SLVT share, straps on M6 and M7
     - 4.76%, 7.11% and 6.35%
     - 6.18%, 7.11% and 6.35%
   * - utilization at start, placed, final
     - 67.7%, 69.4%, 73.1%
     - 67.9%, 69.6%, 72.8%
   * - spare cells
     - 496 in 31 groups, 2 in use
     - 496 in 31 groups, all free

Own checks on the same layout (``make own-compact-power
own-compact-power-cases compact-power-figures``, run on a copy of the
build folder): 8 of 8 chains shift, no control output unknown after reset,
98.9% of flip-flops gated, nothing above M7, every case failing as it
should. ``make compact-power-insertion`` passed with the largest difference
8.8 ps (``clk_core`` at SS), 1.2 ps inside the bound, and its case failed.
``make compact-power-reserve`` read 0 edges on M6 and M7, and failed on
release 1.4's route (18). ``make compact-power-paths`` on the flow's
extraction read +171.0 ps (enable, SS), +81.5 ps (enable hold, FF) and
+125.5 ps (divider, against release 1.5's +71.4 ps on the same extraction).
The spare check passed with 496 cells, the farthest cell 16.11 um from its
group. The three proofs, the duty run and their cases passed
(``compact-power-gate-proof``, ``-implies-proof``, ``-exact-proof-case``,
``-equivalence-rtl``, ``-duty``).

DRC ran on four draws of 46 of the die's 228 windows (the default draw,
with 26,268 markers in the 13 rules that stock blocks break too, not judged,
and ``--seed`` 2 to 4 in the second run's section). The report does not say
which windows a draw took; the windows that no draw took were not checked.

Not run for this record: ``make signoff`` on a fresh clone (see run
``release-1.6``). The layout picture is ``routed.png``.
