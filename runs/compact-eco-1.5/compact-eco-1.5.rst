Run compact-eco-1.5: the release 1.5 change order on the compact part
====================================================================

The change (``make compact-eco`` and ``make compact-eco-views``) at commit
f9274c9, on release 1.4's routed database rebuilt in this session (final DEF
identical to release 1.4's by SHA-256, 2c772425e0655875), was judged by
``signoff run signoff/dce_compact_eco.toml --record``. 30 checks passed,
``antenna`` and ``levels`` were not applicable, and the figures went to
``runs/signoff.csv``. ``faults`` failed on one of its five items: the power
fault's command ran ``bench,placement,power,goals`` only, and without
``frozen`` the change's goals on cells and nets had no figures, so the
command failed on the clean copy too::

   ERROR faults       4 of 5 items passed, 660 s
           error compact_eco_gates_open: the command fails without the fault: ERROR goals        10 of 15 items passed, 0 s
   SIGNOFF FAIL dce_compact_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The command now runs ``frozen`` as well (commit a0556fb), and
``signoff run signoff/dce_compact_eco.toml --only faults`` on the same layout
then gave ``PASS faults 5 of 5 items passed, 1374 s``, the power fault printing ``fail power_mw``. The whole configuration is judged again by the
release run.

The equivalence job, the spare-cell check with the cells in use and its
seven cases, the testbench case on release 1.4's RTL, the registers run on
release 1.4's final netlist (42 failures, all at W + 1) and on release 1.5's
(pass), and every own check with its case passed on the same layout.

The change
----------

``flow/enable_edit.tcl`` found the port signal and the ``CONTROL`` register
and made the connections::

   port signal: _26702_ NOR2x1_ASAP7_75t_R at 96.822 94.23 um drives net1270
   ENABLE: u_regs.control_value$_DFF_P_ at 145.314 66.15 um, QN on _07342_, inverted on _17974_
   spare group 4_5, 13.932 um from the port signal's gate
   gate: spare_4_5_nor2_0 (A eco_port_closed, B _07342_, Y net1270), spare_4_5_inv_0 (A eco_port_open_ungated, Y eco_port_closed)
   changed nets: net1270, eco_port_open_ungated, eco_port_closed, _07342_, spare_4_5_low

The inverted ``ENABLE`` net ``_17974_`` has wires on M6 and M7 (two M7 and
three M6 segments), so the gate takes the register's own QN net, which had
only M2 and M3. ``flow/enable_route.tcl`` held 37,016 nets as special wiring
and routed the five nets on M2 to M5 in 4 s: 116 um of wire (73 um on M4,
40 um on M5), 93 vias, no violation. The global route of the five nets had
no overflow (0.02% of the resources used). The splice put back 46, 23, 21,
11 and 83 wires and vias. The final stage's rule check over the whole
layout found no violation and no antenna violation.

Masks: the five nets' old wiring was on M2 and M3 with VIA12 and VIA23, the
new wiring is on M2 to M5 with VIA12 to VIA45. M1 (via landings), V1, M2,
V2, M3, V3, M4, V4 and M5 changed. ``frozen`` found no change in V5, M6, V6
and M7, and none in the cells and fill (``base_layers``), ports, pins, pin
order, outline and clock tree. The fault that adds ``_17974_`` to the
changed nets was caught by ``frozen:layer/M6`` (``VIA56 gone from 96.732
89.232``).

Sign-off report excerpts
------------------------

::

   PASS  frozen       10 of 10 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 792 s
   PASS  power        4 of 4 items passed, 796 s
   PASS  goals        15 of 15 items passed, 0 s
   figures: bench_throughput_meps=450.05 bench_latency_cycles=13 synth_cells=28478 die_area_um2=20575 core_area_um2=19320 cell_area_um2=5620.4 wire_length_um=2.9282e+05 power_mw=35.409 period_ns=1.111 setup_slack_ns=0.087564 hold_slack_ns=0.01918 ...
   goals           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); nets_rerouted 5 (at most 5)
   frozen          base_layers, ports, pins, pin_order, outline, clock_tree, layer/M6, layer/M7, layer/V5, layer/V6: 0 changes
   slack           ing_ready output setup +153.9 ps at SS and +410.9 ps at FF, from u_regs.control_value$_DFF_P_
   slack           ing_ready output hold +295.9 ps at SS and +141.1 ps at FF, from u_queue.ready$_SDFF_PP0_
   drop/VDD        0.64843 % (at most 3), 4.54 mV at clkbuf_leaf_34_clk_core
   total           35.41 mW on the run test=workload, mode func, corner TT
   mutants         all 100 % (30 of 30), control 90 % (18 of 20)
   coverage        lines 100 % (505 of 505), branches 100 % (341 of 341)
   compact_eco_port_ungated     caught by bench:run/test=registers: FAIL [cycle 2742, 3045807] registers: command accepted at W+1 with ENABLE 0
   compact_eco_enable_rerouted  caught by frozen:layer/M6: 1 changes: _17974_ (VIA56 gone from 96.732 89.232)
   lp_late_way_enable           caught by bench:run/test=workload (the way's assertion)
   stale_rate_read_early        the command exited with 2 and printed 'FAIL directed run params'

``rtl`` left 35 of 23,090 compare points (product registers of the rate
stage) to 20,000 random cycles, as for the earlier parts. The 848 macro input
pins, read from the FF and SS tables of the sign-off timing, have +23.3 ps
of hold at FF (``u_bptr.banks[0]``, ``addr_in[5]``) and +99.7 ps at SS, as in
release 1.4.

DRC ran on 46 of the die's 228 windows in the default draw with no
violation; 21,202 markers lie in the 13 rules that stock blocks break too and
are not judged. Three more draws on the same layout (``signoff run
signoff/dce_compact_eco.toml --only drc --seed N`` for N = 2 to 4, each with
its own ``--out``) passed too, each on 46 windows.

The flow's timing on its own extraction (``6_final.log``) for the paths
through the new gate::

   path ENABLE to ing_ready SS setup: slack 103.8 ps from u_regs.control_value$_DFF_P_/QN
   path ENABLE to the queue SS setup: slack 239.2 ps from u_regs.control_value$_DFF_P_/QN
   path port signal to ing_ready SS setup: slack 195.0 ps from u_reset.core_capture$_DFF_P_/QN
   path ENABLE to ing_ready FF hold: slack 161.8 ps from u_regs.control_value$_DFF_P_/QN
   path ENABLE to the queue FF hold: slack 142.2 ps from u_regs.control_value$_DFF_P_/QN
   path port signal to ing_ready FF hold: slack 124.0 ps from u_queue.ready$_SDFF_PP0_/QN

The flow's reference for the port budget differs from sign-off's, so its
port slacks are about 50 ps lower at SS.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run ``compact-1.4``)
     - Release 1.5 (run ``compact-eco-1.5``)
   * - setup at SS, worst path
     - +87.6 ps
     - +87.6 ps
   * - hold, worst corner (FF)
     - +19.2 ps
     - +19.2 ps
   * - hold at the macro input pins, FF
     - +23.3 ps
     - +23.3 ps
   * - ``ing_ready`` setup at SS, sign-off (``--only slack`` for release 1.4)
     - +323.0 ps (from the reset capture)
     - +153.9 ps (from ``CONTROL``)
   * - ``ing_ready`` hold at FF, sign-off
     - +110.4 ps
     - +141.1 ps
   * - old port path into ``ing_ready``, setup at SS (flow)
     - +294.4 ps (from the reset capture)
     - +195.0 ps
   * - power in the workload run, TT (estimate)
     - 35.41 mW
     - 35.41 mW
   * - static IR drop, worst rail (estimate)
     - 0.65%
     - 0.65%
   * - mean insertion and skew, ``clk_core`` at SS
     - 211.1 ps, 43.2 ps
     - 211.1 ps, 43.2 ps
   * - cells in sign-off's synthesis
     - 28,267
     - 28,478 (the patched RTL synthesized again, spare cells added)
   * - cell area (sign-off)
     - 5,620.4 um2
     - 5,620.4 um2
   * - wire length
     - 292,717 um
     - 292,824 um
   * - spare cells in use
     - 0 of 496
     - 2 of 496 (``spare_4_5_inv_0``, ``spare_4_5_nor2_0``)

Pictures: ``routed.png`` is the whole layout, ``change.png`` the area from
(84, 60) to (150, 100) um with the five changed nets highlighted in green
and the other signal wires left out: the QN net runs from the ``CONTROL``
register at the right up to y = 87.6 um and west along the top of the SRAM
row to group 4_5 at the left.

Not checked
-----------

DRC ran on the drawn windows only, and the report does not say which
windows it drew, so whether the change lay in one is not known; the
router's own rule check covered the whole layout. The registers run cannot
place W on the first edge of a slot, and writes at the edge of a register
or engine reset were not tried.
