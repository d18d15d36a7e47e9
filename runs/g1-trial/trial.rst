Run g1-trial: release 1.1's layout under the 1.0 GHz constraints
=================================================================

Before any layout of the speed grade, the routed layout of release 1.1
(``build/eco/flow``, commit 739ac52) was timed with the grade's constraints,
made by ``make g1-constraints`` from the 900 MHz ones, on its extracted
parasitics at SS and at FF, one corner a session (``make g1-trial``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -0.4 ps
     - +36.9 ps
   * - FF
     - +272.9 ps
     - +17.9 ps

One path failed, in the third step of the share divider::

   path share_divider     -0.4  u_share.third_dividend[1]$_DFF_P_ -> u_share.quotient_q[0]$_DFF_P_
   path record_loop        0.2  u_table.match_record_q[0]$_DFF_P_ -> u_rate.command_target_step_q[6]$_DFF_P_
   path register_to_register  8.4  u_counters.counter[5].count[1]$_SDFF_PP0_ -> u_counters.counter[5].count[31]$_SDFF_PP0_

The divider path is 23 levels of remainder compare and select after a
gated clock branch, about 920 ps of logic at SS. The 900 MHz repair had
stopped at its 90 ps margin on a 1.111 ns period, so every group ended near
970 ps and none needs more than sizing and buffering at the new period. The
RTL was left unchanged. The groups, their 20th worst paths and the causes
are in the grade's plan (section Trial at the new clock). ``paths_ss.txt``
holds the 20 worst paths of each group at SS and ``groups_ff.txt`` the
groups at FF, as the trial script printed them.
