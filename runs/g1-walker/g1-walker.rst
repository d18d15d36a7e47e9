Run g1-walker: the 1.0 GHz grade with the walker's mend, to GDS and full sign-off
=================================================================================

The grade's layout with the walker's mend (``walker/rtl.patch`` after the
change order's patch), built on an empty build folder at commit b269810
(``make g1 g1-views``; the layout's inputs are those of commit 8b19936),
judged by ``make g1-signoff SIGNOFF_JOBS="-j 4 --record"`` with no other
sign-off running. ``signoff run -j 4 --record signoff/dce_1g.toml`` gave
SIGNOFF PASS in 1,501 s with 31 checks passed, ``antenna`` and ``levels``
not applicable, and wrote the grade's 15 figures to ``runs/signoff.csv``.
The insertion check and its case, the timer tick run and its case, the
walker's cases on the unmended walker and every own check passed on the
same layout; the whole target took 53 min 48 s.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  rtl          7 of 7 items passed, 402 s
           note: not a full proof: 7 of 23054 compare points rest on 20000 random cycles (u_rate.command_product_high_q[11], ...)
   PASS  coverage     3 of 3 items passed, 468 s
   PASS  bench        16 of 16 items passed, 488 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  gatesim      24 of 24 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1408 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1489 s
           note: survivor 90 (control): dce_table.v:256: 'command_read_q[way] | walker_read_q[way]' stuck at 1, in the logic of u_table.ways[0].u_capture_gate.enable
           note: survivor 92 (control): dce_regs.v:65: u_regs.s_axi_wvalid stuck at 1 in 'write_ready & s_axi_awvalid & s_axi_wvalid', in the logic of u_regs.write_accept
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 1501 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_meps=500 bench_latency_cycles=13 synth_cells=26269 ... power_mw=52.19 period_ns=1 setup_slack_ns=0.064375 hold_slack_ns=0.016492 timed_endpoints=31596 ...
   SIGNOFF PASS dce_1g: 31 passed; not applicable: antenna, levels, record

Read from the report: setup +64.4 ps at SS (``ing_valid`` to
``u_queue.head[57]``, a port budget path; release 1.2: +80.6 ps), hold
+16.5 ps, static drop 1.11% on VSS and 1.10% on VDD, power 52.19 mW in the
workload run at TT (release 1.2: 52.31 mW), coverage 100% of 502 lines and
339 branches, mutants 30 of 30 and control 18 of 20. The two control
survivors are those listed for the released parts. The walker and recovery
runs, with the two blocked-record cases, pass in the bench and on the
synthesized netlist from four start states (``gatesim``).

The other checks of the target::

   clk_cfg_ss_insertion_ps: 215.9 ps against 216.1 ps, -0.2 ps
   clk_core_ss_insertion_ps: 213.1 ps against 215.1 ps, -2.0 ps
   clk_cfg_ff_insertion_ps: 123.0 ps against 124.4 ps, -1.4 ps
   clk_core_ff_insertion_ps: 124.8 ps against 125.1 ps, -0.3 ps
   PASS every mean insertion within 10 ps of the layout replaced
   PASS tick at clk_core 1.000 ns: 12376 ns at the reset value, 13750 ns at 6874
   build/walker_case/grade: the walker run fails as the cases expect, 4 of its 142 failed checks from the cases
   PASS SLVT share 6.30%, limit 28%
   PASS straps take at most a quarter of the M6 and M7 tracks (7.14%, 6.20%)
   PASS utilization 55.4%, at least the 52% floor of this outline, die 1.6:1 west to east
   PASS 98.9% of the flip-flops are gated, target 85%
   PASS every chain shifts its pattern through (8 of 8)
   PASS no control output is unknown after reset

The flow's own summary of the layout::

   3_3_repair: wns 0.0 tns 0.0 hold 21.8 area 13310.2
   4_1_cts: wns 0.0 tns 0.0 hold 20.0 area 13849.1
   5_1_grt: wns 0.0 tns 0.0 hold 19.1 area 13873.6 overflow 12 short 0
   5_2_route: wns 0.0 tns 0.0 hold 19.1 area 13873.6 drc 0 antenna 0
   6_final: wns 0.0 tns 0.0 hold 17.9 area 13873.6

Three more DRC draws on the same layout (``signoff run -j 4
signoff/dce_1g.toml --only drc --seed N`` for N = 2 to 4, each with its
own ``--out``) passed, each on 55 of the 273 windows, with 26,522, 26,771
and 26,144 markers in the 13 rules that stock blocks break too.

Global route ended with 12 tracks of overflow, all on edges with free
tracks, and detailed routing with no violation. The hand-off views built
from this layout are identical to the copies in ``views/1g/`` committed in
8b19936.

How the layout came to these settings
-------------------------------------

The first layout of the mended grade, with release 1.2's tree settings
(sink clusters of 20 within 40 um), gave a tree of seven levels and failed
the insertion check at SS: ``clk_core`` +24.2 ps and ``clk_cfg`` +17.4 ps
over release 1.1. Before that, the scan-enable tree step had stopped on a
clock inverter (``CKINVDCx16``) that repair had put behind an inverter in
the enable net; the step now counts it as an inverter (commit 841ce3a), and
the final DEFs of releases 1.0 and 1.3 to 1.5 rebuilt with it are identical
to the released ones. The tree stage was then run on the same placement
with three cluster settings, reading the ``clk_core`` insertion on placement
wires against the grade's setting of 246.7 ps:

.. list-table::
   :header-rows: 1

   * - Sinks within um
     - ``clk_core`` at the tree stage
     - Tree levels
   * - 20 within 40
     - 266.2 ps
     - 7
   * - 30 within 60
     - 251.0 ps
     - 6
   * - 40 within 80
     - 245.7 ps
     - 6

The grade takes 40 within 80 and holds ``clk_cfg`` to release 1.1's
250.7 ps (248.4 ps at the tree stage), the layout above.

The unmended walker in the same bench (``make walker-bench-case-grade``,
the grade's copy without ``walker/rtl.patch``) fails both cases: record 320
gets no record update after any of the 31 period ticks checked, its CNP
raises the rate to 49168 where the cut gives 16420, and
``WALKER_BLOCKED`` reaches 191,180.
