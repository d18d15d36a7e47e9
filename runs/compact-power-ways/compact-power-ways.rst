Run compact-power-ways: release 1.6 with the per-way walker, to GDS and full sign-off
=====================================================================================

Release 1.6's layout with the walker's mend as a pointer for each way
(``walker/compact_power.patch`` applied last on the part's copy), with the
tree-stage ``clk_cfg`` setting of 241.0 ps and a setup margin of 90 ps at
the route stages, with the inputs of commit b656bef (``make compact-power
compact-power-views``; the RTL is that of commit a88a1c4), judged by
``make compact-power-signoff SIGNOFF_JOBS="-j 4 --record"`` after the
grade's sign-off had ended. ``signoff run -j 4 --record
signoff/dce_compact_power.toml`` gave SIGNOFF PASS in 1,463 s with 31 checks
passed, ``antenna`` and ``levels`` not applicable,
and wrote the part's 16 figures to ``runs/signoff.csv``. The whole target
took 2,392 s and ended with status 2 on one own check, the global-route
reserve (10 M6 edges against 0, below), which stands as a listed miss;
every other check of the target and every case passed. Because make stops
at the failed reserve check, its case ran after the target on the same
layout and failed as it should.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  power        4 of 4 items passed, 645 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  bench        16 of 16 items passed, 463 s
   PASS  coverage     3 of 3 items passed, 618 s
   PASS  drc          3 of 3 items passed, 1231 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1461 s
           note: survivor 0 (all): dce_table.v:223: '~previous_teardown' stuck at 1, in the logic of u_table.ways[0].enable_late
           note: survivor 24 (all): dce_table.v:122: '~previous_teardown' stuck at 1 in '(spare_way == way) & issue_lookup & ~previous_teardown', in the logic of u_table.spare_clock_enable
           note: survivor 28 (all): dce_table.v:267: u_table.spare_clock_enable[3] stuck at 1 in 'clock_enable | spare_clock_enable[way]', in the logic of u_table.ways[3].way3.u_way3.clock_enable
           note: survivor 90 (control): dce_table.v:292: 'command_read_q[way] | walker_read_q[way]' stuck at 1, in the logic of u_table.ways[0].u_capture_gate.enable
           note: survivor 92 (control): dce_regs.v:65: u_regs.s_axi_wvalid stuck at 1 in 'write_ready & s_axi_awvalid & s_axi_wvalid', in the logic of u_regs.write_accept
   PASS  gatesim      24 of 24 items passed, 1463 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 584 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_meps=450.05 bench_latency_cycles=13 synth_cells=29488 ... cell_area_um2=5692.1 ... power_mw=33.454 period_ns=1.111 setup_slack_ns=0.14208 hold_slack_ns=0.016717 timed_endpoints=31764 ...
   SIGNOFF PASS dce_compact_power: 31 passed; not applicable: antenna, levels, record

The three survivors of all mutants each widen a table way's gate enable
and change nothing at the ports, so no bench run can catch them. The
implication proof catches each form: survivor 0 by its case on the teardown
term in all four ways, survivors 24 and 28 by two new cases on the spare
way's term (``make compact-power-spare-proof-case``). The control survivors
are those listed for the released parts.

The checks of the target on the same layout::

   clk_cfg_ss_insertion_ps: 215.0 ps against 216.6 ps, -1.6 ps
   clk_core_ss_insertion_ps: 216.4 ps against 211.1 ps, +5.3 ps
   clk_cfg_ff_insertion_ps: 123.1 ps against 123.8 ps, -0.7 ps
   clk_core_ff_insertion_ps: 125.3 ps against 122.0 ps, +3.3 ps
   PASS every mean insertion within 10 ps of the layout replaced
   PASS gate enable proof of the table ways on the back-pointer and table top
   PASS gate enable proof of the back-pointer banks on the back-pointer and table top
   PASS each table way's gate enable implies release 1.5's and its own chip enable
   PASS case spare_teardown_enable fails the implication proof as it should
   PASS case spare_gate_open fails the implication proof as it should
   PASS release 1.6's RTL equals release 1.5's with every table gate enable held at 1
   FIGURE duty_way0..3 release 1.5 gate 63.0 %, 64.5 %, 62.2 %, 61.0 %
   FIGURE duty_way0..3 release 1.6 chip_enable = gate 43.6 %, 46.2 %, 42.2 %, 40.5 %
   PASS duty runs of releases 1.5 and 1.6
   FIGURE reserve_edges_m6 10
   FIGURE reserve_edges_m7 0
   FAIL gcell edges over the router's reserve: M6 10
   PASS way enable setup at SS 179.2 ps, at least 20 ps          (flow's extraction)
   PASS share divider setup at SS 136.7 ps, at least 71.4 ps     (flow's extraction)
   PASS way enable hold at FF 97.4 ps, at least 0 ps             (flow's extraction)
   PASS spare count: 496 cells; spare reach: the farthest cell at 15.51 um
   build/walker_case/compact_power: the walker run fails as the cases expect, 4 of its 223 failed checks from the cases
   PASS every chain shifts its pattern through (8 of 8)
   PASS no control output is unknown after reset
   PASS SLVT share 5.08%, limit 28%
   PASS straps take at most a quarter of the M6 and M7 tracks (7.11%, 6.35%)
   PASS utilization 73.4%, at least the 66% floor of this outline, die 1.6:1 west to east

Release 1.5's duty figures are those of its RTL with the grade's form of
the mend, which the part's checks compare with.

The flow's own summary of the layout::

   3_3_repair: wns 0.0 tns 0.0 hold 21.8 area 13407.4
   4_1_cts: wns 0.0 tns 0.0 hold 20.0 area 13987.4
   5_1_grt: wns 0.0 tns 0.0 hold 18.5 area 14035.4 overflow 10 short 0
   5_2_route: wns 0.0 tns 0.0 hold 18.8 area 14119.0 drc 0 antenna 0
   6_final: wns 0.0 tns 0.0 hold 19.0 area 14119.0

Paths read from sign-off's timing tables (``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv``)::

   setup SS   +142.1 ps  u_table.match_forward_command_q to u_rate.command_product_high_q[18]
   enable SS  +203.7 ps  u_issue.qp_q[1] to u_table.ways[3].way3.u_way3.u_clock_gate/ENA
   enable FF  +101.7 ps  hold, u_walker.spare[0] to u_table.ways[0].way0.u_way0.u_clock_gate/ENA
   divider SS +145.9 ps  u_share.second_divisor[0] to u_share.third_remainder[11] (worst u_share endpoint)
   hold FF    +16.7 ps   worst of the part
   macro pins +26.5 ps   hold at FF, u_bptr.banks[0] addr_in[2]; setup into them +159.4 ps at SS, u_table.ways[2] addr_in[3]

Other figures: static drop 0.74% (VDD), coverage 100% of 530 lines and 358
branches, mutants 27 of 30 and control 18 of 20, power 33.45 mW in the
workload run at TT (run ``compact-power-walker``: 33.01 mW; release 1.5:
35.41 mW), cell area 5,692 um2, 29,488 cells in sign-off's synthesis,
utilization 68.1% at start, 69.8% placed and 73.4% final, 98.9% of
flip-flops gated, 496 spare cells in 31 groups at the places of the earlier
layouts (the generated list is unchanged).

How the layout came to these settings
-------------------------------------

All three layouts below are of the same RTL and placement settings, laid
out from synthesis in the part's build folder:

.. list-table::
   :header-rows: 1

   * - ``clk_cfg`` tree-stage setting, route margin
     - ``clk_cfg`` at SS against release 1.5
     - Share divider, flow's extraction (at least +71.4 ps)
     - M6 edges over the reserve
   * - 250.5 ps, 40 ps
     - +10.4 ps (fails the 10 ps bound)
     - not read
     - 0
   * - 241.0 ps, 40 ps
     - -1.4 ps
     - +48.6 ps (fails)
     - 2
   * - 241.0 ps, 90 ps (this run)
     - -1.6 ps
     - +136.7 ps
     - 10

The first two were judged by the part's own checks alone, and a sign-off
of the second (SIGNOFF PASS, setup +63.1 ps) was stopped after its path
check failed. The route margin of 90 ps is the margin that placement and
the tree stage already keep. It adds 84 um2 of repair at detailed route.

Global route reserve
--------------------

The final global route's congestion report lists ten M6 gcell edges at
capacity 6 and usage 7, all over way 1's western edge (the macro from
x = 102.384 um): eight in two gcell rows at y = 62.7 to 63.8 um, x = 102.0
to 104.9 um, and two at y = 77.0 to 77.5 um, x = 102.0 to 103.2 um. Only
M6 runs across the macros, and every net over these edges crosses from the
western channel to the eastern one at the height of a write-data bit: the
shared buses, their hold buffers' nets and repair buffers'. Each way now
takes its own set pointer from the walker, where one candidate set reached
all four ways before, so eight more nets cross to the eastern channel.
Seven of the 21 nets over these edges are outputs of hold buffers that
global-route repair placed in the eastern channel (x = 140 to 141 um) and
that drive loads in the western one (x = 89 to 101 um); their input nets
come from drivers in the west, so each such bit crosses the middle ways
twice (for example ``_09131_`` from x = 101 um to ``hold6016`` at x = 141
um, whose output ``net5224`` returns to ``_28977_`` at x = 101 um). Every
such edge has free tracks, and detailed routing ended with no violation.
Keeping each hold buffer on its driver's side was not tried.

DRC
---

Three more DRC draws on the same layout (``signoff run -j 4
signoff/dce_compact_power.toml --only drc --seed N`` for N = 2 to 4, each
with its own ``--out``) passed, each on 46 of the 228 windows, with 22,897,
24,053 and 24,148 markers in the 12 rules that stock blocks break too.
