Run compact-power-walker: release 1.6 with the walker's mend, to GDS and full sign-off
======================================================================================

Release 1.6's layout with the walker's mend (``walker/rtl.patch`` applied
last on the part's copy), built on an empty build folder at commit b269810
(``make compact-eco-layout compact-power compact-power-views``; the
layout's inputs are those of commit 8b19936), judged by ``make
compact-power-signoff SIGNOFF_JOBS="-j 4 --record"`` after the grade's
sign-off had ended. ``signoff run -j 4 --record
signoff/dce_compact_power.toml`` gave SIGNOFF PASS in 1,406 s with 31
checks passed, ``antenna`` and ``levels`` not applicable, and wrote the
part's 16 figures to ``runs/signoff.csv``.

The target as a whole failed on two of its own checks:

- ``compact-power-reserve``: 8 gcell edges over the router's reserve on M6,
  against a target of 0 (below). This miss stands.
- ``own-compact-power``: the scan check's chain trace stopped at chain 6's
  input port gate, whose ``scan_mode`` input repair had driven through a
  pair of inverters (``scan_mode_buffer3071``, then ``rebuffer3135`` and
  ``rebuffer3136``, both ``INVx*``); the trace followed buffers only. The
  trace now follows inverters on the mode net and takes a port gate only
  where its mode input carries ``scan_mode`` uninverted, with a new case in
  which one port gate takes it through a single inverter. On the same
  layout the own checks then passed (8 of 8 chains traced, 7,401 of 7,401
  scan flops, and every chain shifts its pattern through) and every own
  case failed as it should, the new one with ``scan_chains_traced 7/8``.
  Because make stops at the first failed target, the own cases, the
  figures and the reserve check's case ran after the fix, by hand, on the
  same layout; all passed. The grade's and release 1.0's own scan checks
  pass with the new trace.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  slack        36 of 36 items passed, 380 s
   PASS  power        4 of 4 items passed, 570 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  bench        16 of 16 items passed, 677 s
   PASS  coverage     3 of 3 items passed, 723 s
   PASS  drc          3 of 3 items passed, 1256 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1378 s
           note: survivor 0 (all): dce_table.v:206: '~previous_teardown' stuck at 1, in the logic of u_table.ways[0].enable_late
           note: survivor 90 (control): dce_table.v:275: 'command_read_q[way] | walker_read_q[way]' stuck at 1, in the logic of u_table.ways[0].u_capture_gate.enable
           note: survivor 92 (control): dce_regs.v:65: u_regs.s_axi_wvalid stuck at 1 in 'write_ready & s_axi_awvalid & s_axi_wvalid', in the logic of u_regs.write_accept
   PASS  gatesim      24 of 24 items passed, 1406 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 552 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_meps=450.05 bench_latency_cycles=13 synth_cells=29212 ... power_mw=33.011 period_ns=1.111 setup_slack_ns=0.115598 hold_slack_ns=0.017155 timed_endpoints=31618 ...
   SIGNOFF PASS dce_compact_power: 31 passed; not applicable: antenna, levels, record

The checks of the target on the same layout::

   clk_cfg_ss_insertion_ps: 224.7 ps against 216.6 ps, +8.1 ps
   clk_core_ss_insertion_ps: 212.0 ps against 211.1 ps, +0.9 ps
   clk_cfg_ff_insertion_ps: 128.6 ps against 123.8 ps, +4.8 ps
   clk_core_ff_insertion_ps: 124.8 ps against 122.0 ps, +2.8 ps
   PASS every mean insertion within 10 ps of the layout replaced
   PASS gate enable proof of the table ways on the back-pointer and table top
   PASS gate enable proof of the back-pointer banks on the back-pointer and table top
   PASS each table way's gate enable implies release 1.5's and its own chip enable
   PASS release 1.6's RTL equals release 1.5's with every table gate enable held at 1
   FIGURE duty_way0..3 release 1.5 gate 62.8 %, 64.3 %, 61.9 %, 60.9 %
   FIGURE duty_way0..3 release 1.6 chip_enable = gate 41.0 %, 43.5 %, 39.6 %, 38.0 %
   PASS duty runs of releases 1.5 and 1.6
   FIGURE reserve_edges_m6 8
   FIGURE reserve_edges_m7 0
   FAIL gcell edges over the router's reserve: M6 8
   PASS way enable setup at SS 125.6 ps, at least 20 ps          (flow's extraction)
   PASS share divider setup at SS 109.1 ps, at least 71.4 ps     (flow's extraction)
   PASS way enable hold at FF 88.7 ps, at least 0 ps             (flow's extraction)
   PASS spare reach: 35460 cells within 20 um of a group, the farthest hold5235 at 16.02 um
   build/walker_case/compact_power: the walker run fails as the cases expect, 4 of its 142 failed checks from the cases

Each of these checks' cases failed as it should. Release 1.5's figures
come from its layout rebuilt in the same build folder (final DEF identical
to the released one, df8f8c5d).

The flow's own summary of the layout::

   3_3_repair: wns 0.0 tns 0.0 hold 22.4 area 13362.3
   4_1_cts: wns 0.0 tns 0.0 hold 20.0 area 13881.3
   5_1_grt: wns 0.0 tns 0.0 hold 19.7 area 13921.2 overflow 8 short 0
   5_2_route: wns 0.0 tns 0.0 hold 19.7 area 13921.2 drc 0 antenna 0
   6_final: wns 0.0 tns 0.0 hold 18.6 area 13921.2

Paths read from sign-off's timing tables (``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv``)::

   setup SS   +115.6 ps  u_rate.command_product_high_q[0] to u_rate.command_result_q[45]
   enable SS  +142.7 ps  u_bptr.write_word_q[5] to u_table.ways[3].way3.u_way3.u_clock_gate/ENA
   enable FF  +87.2 ps   hold, u_walker.candidate[1] to u_table.ways[0].way0.u_way0.u_clock_gate/ENA
   divider SS +120.0 ps  u_share.first_divisor[0] to u_share.second_remainder[4] (worst u_share endpoint)
   hold FF    +17.2 ps   worst of the part
   macro pins +23.6 ps   hold at FF, u_bptr.banks[2] wd_in[9]; setup into them +132.6 ps at SS, u_table.ways[0] addr_in[3]

Global route reserve
--------------------

The final global route's congestion report lists eight M6 gcell edges at
capacity 6 and usage 7, at x = 102.0 to 103.7 um and 136.8 to 137.9 um,
y = 75.2 to 80.4 um: over the channel edges of ways 1 and 2 (macros of
16.72 x 84.0 um from y = 2.16 um), where only M6 runs across the macros. The nets over
them are hold buffers' outputs and the write-data nets that fan out to one
cell in each of the four ways, so they cross the channels by nature. Every
such edge has free tracks, and detailed routing ended with no violation.
The unmended layout of release 1.6 (run ``compact-power-1.6``) had none;
the tree settings 20/40 and 40/80, tried on this placement at the tree
stage in the same session as the layout, gave 17 and 16. No placement or
hold-repair change was tried for this run.

Power
-----

From the power check's table of instances (``power/instances.tsv``),
workload run, TT, with the specification's fixed 20.0 mW of the macros
added as sign-off adds it: 33.01 mW in all (unmended layout: 33.23 mW);
table ways 4.73 mW (1.19, 1.24, 1.17, 1.13), of which their four gates
0.03 mW; back-pointer banks 2.14 mW (0.80, 0.79, 0.39, 0.16); logic by
group (``scripts/own/power_groups.py`` on the same table) clock 1.45 mW,
sequential 2.20 mW, combinational 2.50 mW.

Other figures of the layout: cell area 5,494 um2 in sign-off (unmended:
5,562), wire length 301,822 um (311,344), 29,212 cells in sign-off's
synthesis (29,247), static drop 0.71% (VDD), coverage 100% of 519 lines and
345 branches, mutants 29 of 30 and control 18 of 20 with the survivors of
the unmended layout's run, SLVT share 4.26%, straps 7.11% and 6.35%,
utilization 67.9% at start, 69.5% placed and 72.4% final, 98.9% of
flip-flops gated, 496 spare cells in 31 groups at the places of the
unmended layout (the generated list is unchanged).

How the layout came to these settings
-------------------------------------

The first layout of the mended part, with the compact part's tree settings
(20 sinks within 40 um), gave a tree of seven levels and failed the
insertion check: ``clk_core`` +13.9 ps over release 1.5. The tree stage
was then run on the same placement with three cluster settings, reading
the ``clk_core`` insertion on placement wires against the part's setting of
241.9 ps: 20 within 40 gave 259.5 ps (seven levels), 30 within 60 240.7 ps
and 40 within 80 244.3 ps. The part takes 30 within 60 (``clk_cfg``
252.1 ps at the tree stage), the layout above. The hand-off views built
from it are identical to the copies in ``views/compact_power/`` committed
in 8b19936.

The unmended walker in the same bench (``make
walker-bench-case-compact-power``) fails both cases as on the grade.

Three more DRC draws on the same layout (``signoff run -j 4
signoff/dce_compact_power.toml --only drc --seed N`` for N = 2 to 4, each
with its own ``--out``) passed, each on 46 of the 228 windows, with 22,614,
23,268 and 23,612 markers in the 13 rules that stock blocks break too.

Not run for this record: ``make signoff`` on a fresh clone, and
``--release``. The layout picture is
``routed.png``.
