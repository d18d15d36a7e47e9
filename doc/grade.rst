Destination congestion engine: 1.0 GHz speed grade
===================================================

Release 1.2 is a faster speed grade of the engine. It is release 1.1's
function, the 1.0 RTL with the change order's patch, laid out anew for
``clk_core`` at 1.0 GHz and ``clk_cfg`` at 500 MHz. It drops into the place
of the 900 MHz part at the top: the outline, the pins and the pin order are
those of the 900 MHz layout, and the mean clock insertion delay is held to
that layout's. Releases 1.0 and 1.1 stay as released, and the same checkout
builds and signs off all three.

The grade as built now also carries the walker's mend (``walker/rtl.patch``,
applied after the change order's patch): a pointer for each way, with which
a candidate whose way is busy waits for the first slot that leaves its way
free while a spare way goes on reading the other ways (interface, section
Increase-timer walker). The grade as tagged in release 1.2 keeps the fault
that the interface's erratum names. The testbench takes
``walker/bench.patch``, which gives the model the same rule and adds the
blocked-record cases.

Ports, registers, the 14-cycle latency with no spread, full scan on eight
chains and the clock gating are unchanged. The engine takes one command or
event every two cycles, so the grade's throughput is 500 M/s.

Clocks and budgets
------------------

The port budgets stay in nanoseconds, because the receive parser, the channel
to the pacer and the AXI master take the same time at either grade. They are
therefore a larger share of the period. Uncertainty (30 ps setup, 8 ps hold),
5% OCV and the corners are those of the 900 MHz part.

.. list-table::
   :header-rows: 1

   * - Clock or port
     - 900 MHz part
     - 1.0 GHz grade
     - Share of the period at 1.0 GHz
   * - ``clk_core``
     - 1.111 ns
     - 1.000 ns
     -
   * - ``clk_cfg``, divided from ``clk_core``
     - 2.222 ns
     - 2.000 ns
     -
   * - scan shift, both clocks
     - 10.0 ns
     - 10.0 ns
     -
   * - ``ing_*`` inputs and ``ing_ready``
     - 450 ps (40.5%)
     - 450 ps
     - 45.0%
   * - ``egr_*`` outputs
     - 500 ps (45.0%)
     - 500 ps
     - 50.0%
   * - ``s_axi_*``, ``rst_*`` on ``clk_cfg``
     - 1.0 ns (45.0%)
     - 1.0 ns
     - 50.0%

The grade's constraints for ``func`` and ``shift`` are made by make from the
900 MHz ones (``make g1-constraints``), and the rule changes the two periods
of ``func`` and nothing else. Shift stays at 100 MHz, so its constraints are
copied as they are. A budget changed in the 900 MHz constraints therefore
reaches the grade, and the grade's sign-off judges it against the locked
limits.

The increase timer counts slots of two cycles, so with ``TIMER_PRESCALER``
at its reset value of 6187 a tick is 6188 slots, 12.376 us at 1.0 GHz
against 13.75 us at 900 MHz. The default increase period and decrease window
shrink by 10% with it. The reset value is kept. Software that wants a tick of
13.75 us at 1.0 GHz writes 6874 (6875 slots).

Trial at the new clock
----------------------

Before any new layout, release 1.1's routed layout was timed under the
grade's constraints on its extracted parasitics, one corner a session
(``make g1-trial``, script ``flow/grade_trial.tcl``). Each endpoint's worst
path is put in one group by its start and end. The table gives each group's
worst slack and its 20th at SS. The 20 worst paths of each group are listed
in the trial's record (``runs/g1-trial``).

.. list-table::
   :header-rows: 1

   * - Group
     - Worst at SS
     - 20th at SS
     - Worst at FF
     - Cause of the worst path
   * - register to register
     - +8.4 ps
     - +47.9 ps
     - +399.7 ps
     - carry of the 32-bit event counters, and the hash-tag compare into
       the match record
   * - record loop (forwarding compares, decrease multiply)
     - +0.2 ps
     - +10.0 ps
     - +436.0 ps
     - match record through the forwarding select and the target-step
       multiply into the rate stage
   * - ``u_share`` divider
     - -0.4 ps
     - +36.7 ps
     - +428.6 ps
     - 23 levels of remainder compare and select in the third divider step
   * - configuration into the engine
     - +18.4 ps
     - +127.9 ps
     - +521.3 ps
     - ``TIMER_PRESCALER`` into the walker's tick compare, a ``clk_cfg`` to
       ``clk_core`` path of one ``clk_core`` period
   * - ``ing_*`` inputs
     - +74.7 ps
     - +96.6 ps
     - +272.9 ps
     - key bits into the queue head, behind the 450 ps budget
   * - ``ing_ready`` and ``egr_*`` outputs
     - +101.4 ps
     - +195.8 ps
     - +327.1 ps
     - the reset capture through the ready gate to ``ing_ready``
   * - AXI
     - +277.3 ps
     - +347.6 ps
     - +627.7 ps
     - read address decode into the read data register

Setup misses by 0.4 ps at SS on one path, and hold (+36.9 ps at SS, +17.9 ps
at FF) is that of the 900 MHz part, because the tree is unchanged. The 900
MHz layout had been repaired with 90 ps of setup margin at its own period,
so its paths ended near 970 ps and the trial shows what that repair reached,
not what a repair at 1.0 GHz can reach. Every group needs at most 0.4 ps to
meet and up to 30 ps to keep the margin that the flow holds at global route.
No path is beyond what sizing and buffering gave at 900 MHz, so the RTL is
not changed for the grade.

Layout
------

The grade is laid out by the 900 MHz flow in its own build folder
(``build/g1``), on its own RTL copy (``build/g1/src``, made with the change
order's patches and the walker's mend) and constraints. Its settings are given to the flow scripts
as variables. The 900 MHz builds set none and run exactly the commands they
ran before. Their DEFs rebuilt after the scripts took variables are
identical, byte for byte, to those before.

.. list-table::
   :header-rows: 1

   * - Setting
     - 900 MHz
     - 1.0 GHz
     - Reason
   * - pins
     - pin placer
     - table from the 900 MHz routed DEF
     - the pin placer puts pins elsewhere for another netlist, and the grade
       must keep the pins and their order
   * - setup margin in repair: placement, tree, global route
     - 90, 90, 40 ps
     - 60, 60, 30 ps
     - the trial's groups need up to 30 ps beyond meeting, and these
       margins keep that with room; the 900 MHz margins were not tried at
       1.0 GHz
   * - mean ``clk_core`` latency after the tree, placement wires
     - as built (246.7 ps)
     - at least 246.7 ps, root delayed by whole buffers
     - the top balances its tree to the block's insertion delay
   * - tree sink clusters
     - 20 sinks within 40 um
     - 40 sinks within 80 um
     - with 20 within 40 the grade's tree took seven levels and came out
       266.2 ps on placement wires, with 30 within 60 251.0 ps, with 40
       within 80 245.7 ps (run ``g1-walker``); on the per-way walker 40
       within 80 gave 256.1 ps (run ``g1-ways``)
   * - mean ``clk_cfg`` latency after the tree, placement wires
     - ``clk_core``'s
     - at least 250.7 ps, release 1.1's
     - the top balances its tree to the block's insertion delay
   * - tree skew target, hold margin, density
     - 30 ps, 20 ps, 0.62
     - unchanged
     - hold is as at 900 MHz, and the floorplan is the same

In run ``g1-ways`` the grade's tree came out at 256.1 ps on placement
wires, over the setting, so no delay buffer was added; ``clk_cfg`` came out
at 247.9 ps with four. On extracted wires ``clk_core`` is then 7.8 ps over
release 1.1's at SS, inside the drop-in's 10 ps.

The check of the drop-in (``make g1-insertion``) measures the mean register
latency of each clock at SS and at FF on extracted wires, on the grade's
layout and on release 1.1's, and fails when any differs by more than 10 ps.

Results
-------

Run ``g1-1.2`` (commit ce52095) gave SIGNOFF PASS for the grade as
released, and run ``g1-ways`` (layout built at commit a88a1c4) for the
grade as built now, with the walker's mend, each with the outline, pins and
pin order held to the 900 MHz routed layout. The figures below come from
those runs and from the own checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz (run ``eco-1.1``)
     - 1.0 GHz (run ``g1-1.2``)
     - 1.0 GHz with the mend (run ``g1-ways``)
   * - setup at SS
     - +124.9 ps
     - +80.6 ps
     - +40.7 ps
   * - hold, worst corner
     - +17.0 ps
     - +16.5 ps
     - +16.0 ps
   * - throughput in the workload run
     - 450.05 M/s
     - 500 M/s
     - 500 M/s
   * - power in the workload run (estimate)
     - 47.1 mW
     - 52.3 mW
     - 52.3 mW
   * - static IR drop, worst rail (estimate)
     - 1.00%
     - 1.11%
     - 1.11%
   * - standard-cell area without fill
     - 5,417 um2
     - 5,428 um2
     - 5,472 um2
   * - mean insertion, ``clk_core`` SS and FF
     - 215.1, 125.1 ps
     - 216.8, 125.1 ps
     - 222.9, 130.3 ps
   * - mean insertion, ``clk_cfg`` SS and FF
     - 216.1, 124.4 ps
     - 208.8, 119.3 ps
     - 214.6, 123.4 ps

In run ``g1-1.2`` the worst setup path was in the share divider, 81 ps
better than in the trial; in run ``g1-ways`` it is in the share divider
again (``u_share.first_dividend[8]`` to ``u_share.second_remainder[9]``). Power and IR drop take the SRAM powers of the specification,
scaled with the clock, and are estimates.
