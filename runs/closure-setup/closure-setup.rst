Scan-enable slew and setup recovery
====================================

Trial layouts ``scan1`` and ``bal1`` to ``bal6``, each taken to GDS with
``make all`` on eight threads and judged with ``signoff run signoff/dce.toml
--only slack,electrical``. The starting point was the layout of run
first-pass (commit 04859e6), rebuilt at this session's start with the same
figures (setup +17.8 ps, hold +9.5 ps, three slew misses). The trials ran
on the RTL of first-pass; the closing run carries the later RTL fix of the
AXI readies.

Scan enable
-----------

Timing-driven placement had buffered ``scan_en`` into a chain of 394
buffers and inverters up to ten levels deep, because repairs leave a port
under case analysis alone. Its worst estimated slew at a test enable was
357 ps on the final DEF, and sign-off read 324.2 ps at
``u_rate.u_walker_result_gate.u_cell/SE`` against the 320 ps limit. The tree
is now planned by region (``flow/scan_enable.tcl``): the loads are split by
the median of the longer side into leaves of at most 20 loads within 20 um,
each driven by a BUFx4, and those into levels of at most six BUFx8, up to one
buffer at the port. It is marked don't-touch.

In trial ``scan1`` the tree was built at the repair stage after placement.
Sign-off's slew items passed, but the worst estimated slew rose from 90 ps
after repair to 206 ps at the end, because the clock tree builder moves the
clock gates: ``u_bptr.u_base_gate`` moved 94 um away from its leaf. The tree
is therefore built after the clock tree, in the tree stage.

Ten worst setup paths of first-pass
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Startpoint
   * - 17.8
     - ``u_rate.command_target_step_q[12]``
     - ``u_table.match_forward_command_q``
   * - 19.4
     - ``u_rate.command_target_step_q[4]``
     - ``u_table.match_forward_command_q``
   * - 34.0
     - ``u_rate.command_target_step_q[0]``
     - ``u_table.match_forward_command_q``
   * - 34.4
     - ``u_rate.command_target_step_q[7]``
     - ``u_table.match_forward_command_q``
   * - 41.6
     - ``u_rate.command_result_q[48]``
     - ``u_rate.command_product_high_q[2]``
   * - 52.1
     - ``u_rate.command_target_step_q[13]``
     - ``u_table.match_forward_command_q``
   * - 52.3
     - ``u_rate.command_increase_q``
     - ``u_table.match_forward_command_q``
   * - 53.5
     - ``u_rate.walker_target_step_q[3]``
     - ``u_table.match_walker_forward_command_q``
   * - 54.3
     - ``u_share.third_remainder[11]``
     - ``u_share.second_divisor[0]``
   * - 59.9
     - ``u_queue.head[28]``
     - ``ing_valid``

Eight of the ten run from the match stage's forwarding flag above the table
ways into the rate stage's step and result registers, 21 to 24 cells deep,
within the logic corridor north of the ways. The others are the share
divider's third stage and the ingress valid into the queue head. Two causes
were read from the full path reports, and neither is wire length:

- The five worst endpoints carried 60 to 92 ps of hold buffers at their D
  pins (``hold5298``, ``hold8162``, ``hold8419`` on the first). They pad the
  short path from the ``clk_cfg`` parameter registers (such as
  ``u_regs.step_additive_value[12]``), because ``clk_cfg`` reached its
  registers at a mean of 157 ps at SS and ``clk_core`` at 243 ps, although
  both rise together at the ports. Hold repair also took setup down to the
  0 ps that it was asked to keep.
- The launch flip-flops sit behind the match stage's clock gate and three
  tree levels, 41 to 52 ps later than the capture flip-flops behind the rate
  stage's gate.

Repairs had aimed at 0 ps of setup, so whatever the outline took from the
logic depth and skew was not won back.

Changes and trials
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change over the one before
     - Setup (ps)
     - Hold (ps)
     - Slew misses
   * - first-pass
     - none
     - +17.8
     - +9.5
     - 3
   * - scan1
     - scan-enable tree at the repair stage
     - +42.6
     - +10.5
     - 0
   * - bal1
     - tree after the clock tree, ``clk_cfg`` root delayed to the mean
       latency of ``clk_core`` (four BUFx4), repairs keep 40 ps of setup,
       hold repair too (commit 3a4b611)
     - +65.2
     - +10.3
     - 0
   * - bal2
     - 90 ps of setup kept up to the tree stage, 40 ps at global route
     - +105.9
     - +10.0
     - 0
   * - bal3
     - bal2 with the tree builder's useful skew at 40 ps
     - no change at the tree stage; not routed
     -
     -
   * - bal4
     - bal2 with the row's spare 40 um shared by the three channels
     - +118.0
     - +10.5
     - 0
   * - bal5
     - bal2 with 20 ps of hold kept up to global route, 15 ps after routing
     - +104.2
     - +16.5
     - 0
   * - bal6
     - bal4 and bal5 together
     - +118.4
     - +17.2
     - 0

In bal6 the ten worst endpoints are the share divider's quotient and
remainder and the rate stage's step registers, without hold buffers, and the
launch-to-capture skew of 35 to 50 ps remains. The tree builder's useful-skew
setting changed nothing here (bal3 was identical to bal2 at the tree stage).
The first attempts at bal2 and bal3 stopped at global route on five edges
that the stage counted from a stale congestion report; the stage now routes
the repaired placement whole and reads the overflow from that route's log.

.. image:: bal6-placed.png

The east 40 um of the core south of the corridor held no cells in
first-pass, because nothing there connects to it. Shared by the channels,
each channel is 32.1 um wide instead of 18.4 um, the logic beside the ways'
pins spreads into them, and bal4 had 100 um2 less cell area than bal2 for
12 ps more setup. The channels keep this width from bal6 on; the plan and the
floorplan check were changed with it.

Not judged in these trials: DRC, LVS, power, IR drop and the function
checks. The closing run judges all of them on the later RTL.
