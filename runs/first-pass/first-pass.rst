First full pass to GDS and sign-off
====================================

Commit 04859e6, with the outline fixed at RTL freeze (206.496 x 129.060 um
die), ``make all`` on eight threads, then ``signoff run signoff/dce.toml
--record``. The layout stages took under two minutes together. This is the
run whose figures stand in ``runs/signoff.csv``.

.. image:: placed.png
.. image:: cts.png
.. image:: routed.png

The sign-off verdict was FAIL on one check only::

   FAIL  electrical  slew/func/SS | 3 pins over; worst u_rate.u_walker_result_gate.u_cell/SE
         0.3242 ns (at most 0.32), u_rate.u_command_stage_gate.u_cell/SE 0.3233 ns
   figures: setup_slack_ns=0.017815 hold_slack_ns=0.009488 power_mw=47.165
   SIGNOFF FAIL dce (not signed off): 27 passed; failed: electrical

Every other check passed in both modes at SS, TT and FF: slack, clocks,
bench, gatesim, coverage (100% of lines and branches), mutants (30 of 30 and
18 of 20), equiv, rtl, structure, crossings, placement, grid, routing (0
violations), power (47.2 mW), IR drop (0.96%), DRC on 55 of 273 windows and
LVS. The two earlier sign-off runs on the previous outline (204.930 x
129.870 um die, not 1.6:1) had 107 ps of setup slack and no slew miss, so
fixing the outline cost 90 ps of setup and moved the scan enable tree. The
slew miss lies on the scan enable of two clock gates in the rate stage, whose
buffer drives too many test enables. It was not fixed in this session and is
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous outline
     - Fixed outline
   * - Setup slack, SS (ps)
     - +107.4
     - +17.8
   * - Hold slack, worst (ps)
     - +11.2
     - +9.5
   * - Slew misses
     - 0
     - 3
   * - Utilization (%)
     - 55.0
     - 54.8

Not checked in this run: DRC on the remaining 218 windows (two other draws
passed on the previous outline), and a scan shift simulation or four-state
reset run on this final netlist (the project's own checks ran on the
previous outline and passed there, apart from the outline's aspect ratio).
