Run compact-1.4: the compact part to GDS and full sign-off
=========================================================

The part's layout (``make compact``, then ``make compact-views``) at commit
1290810, on an empty build folder, judged by
``signoff run signoff/dce_compact.toml --record``, gave SIGNOFF PASS with 31
checks passed, ``antenna`` and ``levels`` not applicable and the figures
written to ``runs/signoff.csv``, in 1,015 s. The hand-off views rebuilt from
this layout are byte for byte those committed in ``views/compact``. The
floorplan check's released-ranges case, the gate enable proof with its case,
the spare-cell check with its three cases and every own check passed on the
same layout, each case failing as it should; the own outline check's case
failed only once the check took the part's floor of 66% (commit d56a830).

::

   PASS  frozen       2 of 2 items passed, 122 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  drc          3 of 3 items passed, 373 s
   PASS  power        4 of 4 items passed, 427 s
   PASS  ir           2 of 2 items passed, 469 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 538 s
   figures: bench_throughput_meps=450.05 bench_latency_cycles=13 synth_cells=28267 die_area_um2=20575 core_area_um2=19320 cell_area_um2=5620.4 wire_length_um=2.9272e+05 power_mw=35.407 period_ns=1.111 setup_slack_ns=0.087564 hold_slack_ns=0.01918 ...
   SIGNOFF PASS dce_compact: 31 passed; not applicable: antenna, levels, record

The flow's own summary of the same layout::

   3_3_repair: wns 0.0 tns 0.0 hold 23.6 area 13343.1
   4_1_cts: wns 0.0 tns 0.0 hold 20.0 area 13929.9
   5_1_grt: wns 0.0 tns 0.0 hold 17.9 area 13964.0 overflow 18 short 0
   5_2_route: wns 0.0 tns 0.0 hold 19.8 area 14047.3 drc 0 antenna 0
   6_final: wns 0.0 tns 0.0 hold 20.0 area 14047.3

Sign-off report excerpts
------------------------

::

   setup/func/SS   0.087564 ns, u_share.second_remainder[7]$_DFF_P_/QN to u_share.third_remainder[11]$_DFF_P_/D
   hold/func/FF    0.01918 ns, u_table.ways[0].capture_q[87]$_DFF_P_/QN to u_table.ways[0].capture_q[85]$_DFF_P_/SI
   hold/func/SS    0.039071 ns, u_share.third_triple[8]$_DFF_P_/QN to u_share.quotient_q[1]$_DFF_P_/SI
   port_skew/func/SS/clk_core  0.023024 ns (at most 0.05555); 0 of 1952 port registers over
   drop/VDD        0.64843 % (at most 3), 4.54 mV at clkbuf_leaf_34_clk_core
   drop/VSS        0.61386 % (at most 3), 4.3 mV at clkbuf_leaf_34_clk_core
   total           35.41 mW on the run test=workload, mode func, corner TT
   die_area_um2    20575 (20575 to 20576); die_aspect 1.6 (1.59 to 1.61)
   frozen          ports 0 changes, pin_order 0 changes
   mutants         all 100 % (30 of 30), control 90 % (18 of 20)
   coverage        lines 100 % (505 of 505), branches 100 % (341 of 341)
   stale_rate_read_early  the command exited with 2 and printed 'FAIL directed run params'
   lp_late_way_enable     caught by bench:run/test=workload (the way's assertion)
   compact_swapped_pins   caught by frozen:pin_order: 3 changes (ing_key[49], ing_qp[1], ing_rtt[9])
   compact_gates_open     the command exited with 1 and printed 'fail power_mw'

DRC ran on 46 of the die's 228 windows in the default draw with no
violation; 21,202 markers lie in the 13 rules that stock blocks break too and
are not judged. Three more draws on the same layout (``signoff run
signoff/dce_compact.toml --only drc --seed N`` for N = 2 to 4, each with its
own ``--out``) passed too, each on 46 windows. The report does not say which
windows it drew, and the windows that no draw took were not checked.

The 848 macro input pins were read from the FF and SS tables of the sign-off
timing (``timing/func/*/sta.tsv``): the worst hold is +23.3 ps at FF
(``u_bptr.banks[0]``, ``addr_in[5]``; release 1.3: +26.2 ps) and +99.1 ps at
SS, and the worst setup into them +117.2 ps at SS (``u_table.ways[2]``,
``addr_in[6]``; release 1.3: +148.9 ps).

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run ``lp-1.3``)
     - Compact part (run ``compact-1.4``)
   * - die
     - 206.496 x 129.060 um, 26,650.4 um2
     - 181.440 x 113.400 um, 20,575.3 um2
   * - utilization at start, placed, final
     - 52%, 55.6% final
     - 67.7%, 69.4%, 73.1%
   * - power in the workload run, TT (estimate)
     - 35.25 mW
     - 35.41 mW
   * - clock tree, sequential, combinational (each with its leakage)
     - 1.46, 2.24, 2.59 mW
     - 1.52, 2.22, 2.73 mW
   * - leakage, all cells and macros
     - 1.06 mW
     - 1.06 mW
   * - macros (fixed figures and Liberty)
     - 28.98 mW
     - 28.94 mW
   * - setup at SS
     - +124.0 ps
     - +87.6 ps
   * - hold, worst corner (FF)
     - +17.4 ps
     - +19.2 ps
   * - hold at the macro input pins, FF
     - +26.2 ps
     - +23.3 ps
   * - static IR drop, worst rail (estimate)
     - 0.65%
     - 0.65%
   * - ``clk_core`` skew at SS, mean insertion
     - 52.2 ps, 219.4 ps
     - 43.2 ps, 211.1 ps
   * - cells in sign-off's synthesis
     - 28,181
     - 28,267
   * - cell area (sign-off)
     - 5,491 um2
     - 5,620 um2
   * - wire length
     - 293,831 um
     - 292,717 um
   * - spare cells
     - 480 in 30 groups, farthest 18.0 um
     - 496 in 31 groups, farthest 16.1 um
   * - gcell edges over the router's M6 reserve, short of tracks
     - 1, 0
     - 18, 0

The groups are the power check's figures; the clock, sequential,
combinational and macro groups sum to the total, and leakage is counted
within them. Release 1.3's macro figure is the sum of its by-macro table in
run ``lp-1.3``. Setup is 36 ps less than in release
1.3, and the worst path is now in the share divider (``u_share``) rather than
the event counter's carry; the path was not analysed further, since it meets
the goal. Power rose 0.16 mW, in the clock tree and the combinational logic,
with 2.4% more cell area.

Own checks on the same layout (``make own-compact``, ``make
compact-figures``, ``make compact-spares``)::

   PASS every chain shifts its pattern through (8/8)
   PASS no control output is unknown after reset
   PASS SLVT share 4.76%, limit 28%
   PASS straps take at most a quarter of the M6 and M7 tracks (7.11%, 6.35%)
   PASS no shapes on M8, M9, V7 or V8
   FIGURE start_utilization_pct 67.7, placed 69.4
   PASS utilization 73.1%, at least the 66% floor of this outline, die 1.6:1 west to east
   PASS 98.9% of the flip-flops are gated, target 85%
   PASS spare mix: 31 groups of 16 cells each, all fixed
   PASS spare reach: 36174 cells within 20 um of a group, the farthest rebuffer2425 at 16.08 um
   PASS spare pins: 1085 inputs tied or on their scan and clock nets
   PASS gate enable proof of dce_bptr, of dce_table
   clk_core SS 211.1 ps mean (189.5 to 232.7), FF 122.0 ps (110.3 to 136.4)
   clk_cfg  SS 216.6 ps mean (214.9 to 219.2), FF 123.8 ps (122.4 to 127.9)

``routed.png`` is the picture of the routed layout.
