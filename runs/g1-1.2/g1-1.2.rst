Run g1-1.2: the 1.0 GHz grade to GDS and full sign-off
======================================================

The grade's layout (``make g1``) at commit ce52095, judged by
``signoff run signoff/dce_1g.toml --record``, gave SIGNOFF PASS with 31
checks passed, ``antenna`` and ``levels`` not applicable and the figures
written to ``runs/signoff.csv``. The insertion check, the timer tick run
and every own check passed on the same layout.

::

   PASS  frozen       4 of 4 items passed, 106 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  sdc          21 of 21 items passed, 624 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  faults       2 of 2 items passed, 1355 s
   figures: bench_throughput_meps=500 bench_latency_cycles=13 power_mw=52.305 period_ns=1 setup_slack_ns=0.08059 hold_slack_ns=0.0165
   SIGNOFF PASS dce_1g: 31 passed; not applicable: antenna, levels, record

Two layouts came before it, both from the same synthesis and settings.
The first placed its pins with the pin placer, as the 900 MHz flow does,
and sign-off's ``frozen`` check failed with 191 pins moved and 177 out of
order, because the placer answers another netlist differently. The flow
then took the pins from a table written from the 900 MHz routed DEF. With
those pins the ``clk_core`` tree came out at 258.3 ps on placement wires
against the 900 MHz tree's 246.7 ps, and ``clk_cfg`` was delayed to match
it, so the insertion check failed at SS (``clk_cfg`` +18.5 ps,
``clk_core`` +10.0 ps). Sink clusters of 30 within 60 um, in place of 20
within 40 um, gave 247.6 ps, and the check passed. A skew target of 45 ps in
place of 30, tried on the same placement, changed nothing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS (flow)
     - Hold FF (flow)
     - Insertion, worst difference
     - Verdict
   * - trial, 1.1 layout at 1.0 GHz
     - -0.4 ps
     - +17.9 ps
     - 0 (same tree)
     - setup missed
   * - pins by the placer
     - +94.5 ps
     - +17.8 ps
     - 4.2 ps
     - ``frozen`` failed
   * - 900 MHz pins, clusters of 20
     - +72.1 ps
     - +18.7 ps
     - 18.5 ps
     - insertion check failed
   * - 900 MHz pins, clusters of 30 (g1-1.2)
     - +58.5 ps (sign-off +80.6)
     - +18.7 ps (sign-off +16.5)
     - 7.3 ps
     - SIGNOFF PASS

Worst paths at sign-off::

   setup SS  +80.6 ps  u_share.first_triple[0]$_DFF_P_ -> u_share.second_remainder[8]$_DFF_P_
   setup SS  +82.9 ps  u_share.second_remainder[6]$_DFF_P_ -> u_share.third_remainder[7]$_DFF_P_
   hold  FF  +16.5 ps  u_table.match_walker_record_q[67]$_DFF_P_ -> u_rate.walker_result_q[67]$_DFF_P_
   hold  FF  +17.7 ps  u_queue.entry[16].data[53]$_DFF_P_ -> u_queue.entry[11].data[43]$_DFF_P_

From the trial, the share divider is still the worst group but has gained
81 ps, and the record loop, which was at +0.2 ps, is no longer among the
worst. Power in the workload run is 52.3 mW against 47.1 mW at 900 MHz,
and the static drop is 1.11% (VSS, 1.10% on VDD) against 1.00%. Both rest
on the SRAM powers of the specification (3.34 and 2.23 mW at 1.0 GHz) and
are estimates.

DRC ran on the default draw of 55 of the die's 273 windows and on
``--seed`` 2 to 4, with no violation in any draw; the windows that no draw
took were not checked.
