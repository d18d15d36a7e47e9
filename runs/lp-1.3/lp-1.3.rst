Run lp-1.3: the low-power part to GDS and full sign-off
=======================================================

The part's layout (``make lp``) at commit 2cacc52, judged by
``signoff run signoff/dce_lp.toml --record``, gave SIGNOFF PASS with 31
checks passed, ``antenna`` and ``levels`` not applicable and the figures
written to ``runs/signoff.csv``, in 1,396 s. The insertion check, the gate
enable proof, the spare-cell check, the duty run and every own check passed
on the same layout, each case failing as it should.

::

   PASS  frozen       4 of 4 items passed, 172 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  power        4 of 4 items passed, 449 s
   PASS  ir           2 of 2 items passed, 643 s
   PASS  constrained  19 of 19 items passed, 762 s
   PASS  faults       2 of 2 items passed, 625 s
   figures: bench_throughput_meps=450.05 bench_latency_cycles=13 synth_cells=28181 power_mw=35.246 period_ns=1.111 setup_slack_ns=0.12397 hold_slack_ns=0.01736
   SIGNOFF PASS dce_lp: 31 passed; not applicable: antenna, levels, record

Power
-----

The power falls from 47.08 mW (release 1.1, run ``release-1.2``) to
35.25 mW, 2.75 mW under the goal. The trial's estimate for this choice was
35.33 mW. The macros' clock pins now toggle only while their gates are open,
and the logic is within 0.1 mW of release 1.1's.

.. list-table::
   :header-rows: 1

   * - Group or macro
     - Release 1.1
     - Low-power part
   * - clock tree, SRAM gates included
     - 1.44 mW
     - 1.46 mW
   * - sequential
     - 2.27 mW
     - 2.24 mW
   * - combinational
     - 2.60 mW
     - 2.59 mW
   * - leakage
     - 1.06 mW
     - 1.06 mW
   * - macros, fixed figures
     - 20.00 mW
     - 20.00 mW
   * - back-pointer bank 0, Liberty
     - 2.58 mW
     - 0.80 mW
   * - back-pointer bank 1, Liberty
     - 2.57 mW
     - 0.80 mW
   * - back-pointer bank 2, Liberty
     - 2.56 mW
     - 0.39 mW
   * - back-pointer bank 3, Liberty
     - 2.55 mW
     - 0.16 mW
   * - table way 0, Liberty
     - 2.63 mW
     - 1.71 mW
   * - table way 1, Liberty
     - 2.62 mW
     - 1.74 mW
   * - table way 2, Liberty
     - 2.63 mW
     - 1.69 mW
   * - table way 3, Liberty
     - 2.65 mW
     - 1.69 mW
   * - total
     - 47.08 mW
     - 35.25 mW

The eight SRAM gates take 0.053 mW and the 480 spare cells 0.009 mW, read
from the power check's table by instance. Each figure rests on the SRAMs'
typical-only view and the specification's SRAM powers, and is an estimate.

Timing and the clock tree
-------------------------

Setup is +124.0 ps at SS, on the 32-bit event counter's carry
(``u_counters.counter[5].count[0]`` to ``count[31]``), against +124.9 ps for
release 1.1. Hold is +17.4 ps at FF, from the queue head into the issue key
register. The worst hold at the 848 macro input pins is +26.2 ps at FF
(``u_bptr.banks[1]``, ``we_in``) against +29.6 ps for release 1.1, and the
worst setup into them +148.9 ps at SS against +157.4 ps. The SRAM gates take
43.2 to 50.3 ps at SS and 19.6 to 22.8 ps at FF, and the macro clock pins
arrive at 210.2 to 242.5 ps at SS against a register mean of 219.4 ps.

The first layout hung each gate on the input of its nearest leaf buffer, as
release 1.1 hung its extra SRAM clock buffers. Those nets arrive early where
a leaf drives a long net, and the macro clocks came at 143 to 248 ps against
registers at 252 ps on placement wires. The tree stage now moves each gate
to the tree net whose arrival is nearest the register mean less the gate's
insertion, and the macro clocks came at 248 to 283 ps. In the same layout
``clk_cfg`` took four root buffers to follow ``clk_core``, and the insertion
check failed at SS with ``clk_cfg`` 11.6 ps later than release 1.1's. The
flow now holds ``clk_cfg`` to the 900 MHz tree figure of 250.7 ps and picks
the size and flavour of the buffer at the port that lands nearest to it
(``BUFx2_ASAP7_75t_L``), and the worst difference came to 4.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure, extracted, no derates
     - Release 1.1
     - Low-power part
   * - mean ``clk_core`` insertion, SS and FF
     - 215.1 ps, 125.1 ps
     - 219.4 ps, 125.5 ps
   * - mean ``clk_cfg`` insertion, SS and FF
     - 216.1 ps, 124.4 ps
     - 219.1 ps, 124.2 ps
   * - ``clk_core`` skew, SS
     - 36.6 ps
     - 52.2 ps

Spare cells
-----------

30 groups of 16 cells went in after global placement, on a grid of 22.61 x
20.79 um, 1.4% of the final layout's cell instances. The farthest standard
cell lies 18.0 um from a group's centre. Two checks failed on the first
layout with spares. The flow's endpoint check and sign-off's ``constrained``
check found the scan inputs after each spare flop unconstrained in both
modes, because the timer holds a gate shut when its enable is tied low, even
where the test enable opens it. The shift constraints now set the tied
enables to 1, and the endpoint check accepts pins of spare flops and pins
they drive in ``func``, where the gates are shut. Sign-off's ``equiv`` check
then left the next state of 29 spare flops undecided, since the synthesized
netlist has no partner for them. Its ``files.synth`` is now the netlist
written after the spare cells went in, and ``equiv`` passed.

The own checks on the same layout (``make lp-insertion lp-insertion-case
lp-gate-proof lp-gate-proof-case lp-spares lp-spares-case lp-duty own-lp``)
printed::

   PASS every mean insertion within 10 ps of the layout replaced
   case late_base fails as it should
   PASS gate enable proof of dce_bptr
   PASS gate enable proof of dce_table
   case late way enable fails the table's proof as it should
   PASS spare reach: 34697 cells within 20 um of a group, the farthest hold8935 at 18.01 um
   case untied_input fails as it should
   case moved_group fails as it should
   case no_spares fails as it should
   FIGURE duty_way0 chip_enable 41.1 % gate 62.8 %
   own checks pass

Faults
------

A table way's gate enable registered one cycle late fails the testbench: the
wrapper's assertion fires in the first cycle of the SRAM clear, and with the
assertion taken out every run still fails on function. Every gate held open
gives 47.32 mW and fails the power goal, judged by sign-off's power and goal
checks on the fault's copy, because the goal check cannot catch a fault
itself.

Not checked
-----------

DRC ran on four draws of 55 of 273 windows, the default one and ``--seed`` 2
to 4 (``signoff run signoff/dce_lp.toml --only drc``), each with no
violation. The windows that no draw took were not checked. No mutant drawn in
this run widens an SRAM gate's enable, so the mutant bars say nothing about
such a change. Survivors 90 and 92 are those of releases 1.0 and 1.1.
