Run g1-ways: the 1.0 GHz grade with the per-way walker, to GDS and full sign-off
================================================================================

The grade's layout with the walker's mend as a pointer for each way
(``walker/rtl.patch`` after the change order's patch), built at commit
a88a1c4 (``make g1 g1-views``; the grade's settings are those of commit
8b19936), with the hand-off views rebuilt from it in commit 11acc4c, judged
by ``make g1-signoff SIGNOFF_JOBS="-j 4 --record"`` with no other sign-off
running. ``signoff run -j 4 --record signoff/dce_1g.toml`` gave SIGNOFF PASS
in 2,254 s with 31 checks passed, ``antenna`` and ``levels`` not
applicable, and wrote the grade's 15 figures to ``runs/signoff.csv``. The
insertion check and its case, the timer tick run and its case, the walker's
cases on the unmended walker and on the hold-once walk, and every own check
passed on the same layout; the whole target took 4,266 s and ended with
status 0.

A first sign-off of the same layout was stopped after its ``rebuilt`` check
failed: the committed views in ``views/1g/`` were those of run
``g1-walker``. They were rebuilt from this layout (``make g1-views-update``,
commit 11acc4c; the abstract is unchanged) and the whole target run again.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  rtl          7 of 7 items passed, 740 s
           note: not a full proof: 2 of 23162 compare points rest on 20000 random cycles (u_rate.command_product_high_q[12], u_rate.command_product_low_q[12])
   PASS  bench        16 of 16 items passed, 545 s
   PASS  coverage     3 of 3 items passed, 1287 s
   PASS  power        4 of 4 items passed, 452 s
   PASS  ir           2 of 2 items passed, 1139 s
   PASS  gatesim      24 of 24 items passed, 1413 s
   PASS  drc          3 of 3 items passed, 1560 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1636 s
           note: survivor 90 (control): dce_table.v:267: 'command_read_q[way] | walker_read_q[way]' stuck at 1, in the logic of u_table.ways[0].u_capture_gate.enable
           note: survivor 92 (control): dce_regs.v:65: u_regs.s_axi_wvalid stuck at 1 in 'write_ready & s_axi_awvalid & s_axi_wvalid', in the logic of u_regs.write_accept
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 2254 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_meps=500 bench_latency_cycles=13 synth_cells=26124 ... power_mw=52.298 period_ns=1 setup_slack_ns=0.040697 hold_slack_ns=0.016034 timed_endpoints=31740 ...
   SIGNOFF PASS dce_1g: 31 passed; not applicable: antenna, levels, record

Read from the report: setup +40.7 ps at SS, on the share divider
(``u_share.first_dividend[8]`` to ``u_share.second_remainder[9]``; run
``g1-walker``: +64.4 ps on a port budget path), hold +16.0 ps, static drop
1.11% on VSS and 1.10% on VDD, power 52.30 mW in the workload run at TT (run
``g1-walker``: 52.19 mW), coverage 100% of 513 lines and 352 branches,
mutants 30 of 30 and control 18 of 20. The two control survivors are those
listed for the released parts. The walker and recovery runs, with the three
blocked-record cases, pass in the bench and on the synthesized netlist from
four start states (``gatesim``).

The other checks of the target::

   clk_cfg_ss_insertion_ps: 214.6 ps against 216.1 ps, -1.5 ps
   clk_core_ss_insertion_ps: 222.9 ps against 215.1 ps, +7.8 ps
   clk_cfg_ff_insertion_ps: 123.4 ps against 124.4 ps, -1.0 ps
   clk_core_ff_insertion_ps: 130.3 ps against 125.1 ps, +5.2 ps
   PASS every mean insertion within 10 ps of the layout replaced
   PASS tick at clk_core 1.000 ns: 12376 ns at the reset value, 13750 ns at 6874
   build/walker_case/grade: the walker run fails as the cases expect, 4 of its 223 failed checks from the cases
   build/walker_case/hold: the walker run fails as the cases expect, 2 of its 200 failed checks from the cases
   PASS SLVT share 4.45%, limit 28%
   PASS straps take at most a quarter of the M6 and M7 tracks (7.14%, 6.20%)
   PASS utilization 55.5%, at least the 52% floor of this outline, die 1.6:1 west to east
   PASS 98.9% of the flip-flops are gated, target 85%
   PASS every chain shifts its pattern through (8 of 8)
   PASS no control output is unknown after reset

The flow's own summary of the layout::

   3_3_repair: wns 0.0 tns 0.0 hold 24.8 area 13325.0
   4_1_cts: wns 0.0 tns 0.0 hold 20.0 area 13873.5
   5_1_grt: wns 0.0 tns 0.0 hold 19.4 area 13898.5 overflow 15 short 0
   5_2_route: wns 0.0 tns 0.0 hold 19.4 area 13898.5 drc 0 antenna 0
   6_final: wns 0.0 tns 0.0 hold 17.2 area 13898.5

Global route ended with 15 tracks of overflow, all on edges with free
tracks, and detailed routing with no violation. The tree settings are those
of run ``g1-walker`` (sinks clustered 40 within 80 um, ``clk_cfg`` held to
250.7 ps); the mean ``clk_core`` insertion at SS came out 7.8 ps over
release 1.1's, inside the 10 ps bound, and was not tuned further.

The unmended walker in the same bench (``make walker-bench-case-grade``)
fails cases 1 and 2 as before; the hold-once walk
(``make walker-bench-case-hold``, ``tests/cases/walker/hold_once.patch`` in
place of the mend) passes cases 1 and 2 and fails case 3: record 800 gets
no record update after any of the 19 period ticks checked, and its CNP
raises the rate to 49168 where the cut gives 16420.

Three more DRC draws on the same layout (``signoff run -j 4
signoff/dce_1g.toml --only drc --seed N`` for N = 2 to 4, each with its
own ``--out``) passed, each on 55 of the 273 windows, with 25,916, 26,437
and 26,144 markers in the 13 rules that stock blocks break too.
