Change order 1.1
================

Run ``eco-1.1`` applies the release 1.1 change order to the routed database
of release 1.0 and signs off the result with ``signoff/dce_eco.toml``. The
change gates ``ing_ready`` with the reset's pin capture, so that no command
is taken at E + 1, the edge after the one that samples ``rst_core_n`` low.
The engineering change document gives the cause and the plan.

Failing case on release 1.0
---------------------------

The testbench patch adds five resets under a command stream to the
``core_reset`` run. Built on the 1.0 RTL with only that patch, the run
failed at E + 1 in four of the five, and once in an earlier reset of the
same run, with ``ing_ready`` high and no command offered::

   FAIL [cycle 3326, 3694631] ing_ready 1 at E+1, during engine reset
   FAIL [cycle 5290, 5876635] core_reset: command accepted at E+1, during engine reset
   FAIL [cycle 5700, 6332145] core_reset: command accepted at E+1, during engine reset
   FAIL [cycle 6104, 6780989] core_reset: command accepted at E+1, during engine reset
   FAIL [cycle 6946, 7716451] core_reset: command accepted at E+1, during engine reset
   BENCH FAIL

The fifth variant, with the queue full at E, takes nothing at E + 1 on 1.0
either and does not fail there. The runs ``registers``, ``hazards`` and
``recovery`` also fail on 1.0, because the ready check of every run now
expects ``ing_ready`` low at E + 1. With the RTL patch all twelve runs pass,
and the fault that leaves the gate out of the patch fails ``core_reset`` in
the sign-off run with the first line above.

The change
----------

``flow/eco_ready.tcl`` found by query the ready flip-flop
``u_queue.ready$_SDFF_PP0_``, its inverter ``_26656_`` and the net
``net2762`` that drives the port buffer ``output2762`` and the write enable,
and the inverted capture ``_17565_``, whose nearest pin lay 36.1 um from the
inverter. It added ``eco_ready_gate`` (``AND2x2_ASAP7_75t_R``) at
(5.562, 98.55) um, in the sites of the fill beside the inverter, with every
other cell locked, and routed the three changed nets incrementally. The
router reported no violation and no antenna. Timing through the gate on the
flow's extracted wires was +212.4 ps setup at SS and +68.1 ps hold at FF,
so nothing was repaired. The stage took under a minute.

From sign-off's frozen check against the 1.0 routed DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells added
     - at most 4
     - 1
   * - cells removed
     - at most 0
     - 0
   * - cells moved
     - at most 0
     - 0
   * - cells resized
     - none set
     - 0
   * - nets rerouted
     - at most 20
     - 3

Ports, pins, pin order, outline, placement and clock tree showed no change.

Before and after
----------------

Before is ``signoff run signoff/dce.toml`` on the 1.0 layout, run again in
this session at commit de81425 (SIGNOFF PASS, 31 passed). After is
``signoff run signoff/dce_eco.toml --record`` at commit a8e5a7b::

   SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup at SS, func
     - +124.9 ps
     - +124.9 ps
   * - hold at SS, func
     - +37.0 ps
     - +37.0 ps
   * - setup at FF, func
     - +397.1 ps
     - +397.2 ps
   * - hold at FF, func
     - +17.0 ps
     - +17.0 ps
   * - output setup at SS, func
     - +312.9 ps (``egr_rate[5]``)
     - +247.4 ps (capture to ``ing_ready``)
   * - static IR drop
     - 1.00%
     - 1.00%
   * - power, workload at TT
     - 47.08 mW
     - 47.08 mW
   * - cell area
     - 5,417.3 um2
     - 5,417.4 um2
   * - DRC, 55 windows, default draw
     - 0
     - 0

The worst setup path is unchanged (``u_share`` divider). The new gate gives
the worst output path, from the capture through ``_17565_`` and the gate to
``ing_ready``, with 247.4 ps to spare against the 450 ps budget.

Equivalence: ``make eco-equivalence`` proved the final netlist equal to the
patched RTL (EQUIVALENT, registers free, scan held at 0). Sign-off's
``equiv`` proved every output, register and macro input against the patched
RTL's own synthesis. Its ``rtl`` check left 4 of 23,051 compare points, the
registers ``u_rate.command_product_high_q[12]``, ``[13]`` and
``u_rate.command_product_low_q[11]``, ``[12]``, to 64 random runs of 20,000
cycles, as on release 1.0.

Own checks on this layout (``make own-eco``): scan 8 of 8 chains, 0 unknown
control outputs after reset, SLVT 4.66%, straps 7.14% of M6 and 6.20% of M7
tracks, nothing above M7, utilization 55.3% at 1.600:1, 98.9% of flip-flops
gated.

.. image:: routed.png

Not checked
-----------

DRC ran on 55 of the 273 windows in each draw; the draws with other seeds
are listed in the release record. The report does not say which windows it
drew, so whether the new gate lay in a drawn window is not known, and the
windows that no draw took were not checked. E can fall in one phase of the
issue slot only, so the testbench tries the gate in that phase alone. The
counter read registered at E and the edges of ``STATUS.READY`` are stated in
the interface and not tested at the edge.
