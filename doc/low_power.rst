Destination congestion engine: low-power 900 MHz part
======================================================

Release 1.3 is the 900 MHz part with its SRAM clocks gated by their chip
enables. It carries release 1.1's function, the 1.0 RTL with the change
order's patch, and adds a clock gate in each SRAM wrapper and spare cells for
later metal-only changes. It drops into the place of release 1.1 at the top:
the outline, pins and pin order are those of release 1.1's final layout, and
the mean register insertion delay of each clock is held to release 1.1's.
Releases 1.0, 1.1 and 1.2 stay as released, and the same checkout builds and
signs off all four.

Ports, registers, the 14-cycle latency bound with no spread, the 450 M/s
workload, full scan on eight chains and the clock gating of the registers are
unchanged. Clocks, modes, uncertainty, OCV, corners, port budgets, the SLVT
share, IR drop, the stack and the straps are held to the 900 MHz limits. The
power goal is 38.0 mW in sign-off's workload run at the typical corner in
``func``, with the specification's macro figures (3 mW for a 256x128 macro,
2 mW for a 256x64 macro).

Power of release 1.1
--------------------

Release 1.1 draws 47.08 mW in its sign-off run (run ``release-1.2``). The
macros take 40.77 mW of it, 20.0 mW as the fixed figures above and 20.77 mW
from their Liberty. Nearly all of the Liberty figure is internal power on the
clock pin, 1.345 pJ on every edge whatever ``ce_in`` holds, so a macro that is
clocked in every cycle draws about 2.43 mW in a run at 900 MHz.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
   * - clock tree
     - 1.44 mW
   * - sequential
     - 2.27 mW
   * - combinational
     - 2.60 mW
   * - leakage
     - 1.06 mW
   * - macros, fixed figures
     - 20.00 mW
   * - macros, Liberty
     - 20.77 mW
   * - total
     - 47.08 mW

The chip enable of each macro is high in these shares of the workload's
cycles, read from the activity that sign-off annotated (static probability of
``ce_in``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Liberty power
     - ``ce_in`` high
     - Liberty power, clock gated by ``ce_in``
   * - back-pointer bank 0
     - 2.576 mW
     - 27.2%
     - 0.81 mW
   * - back-pointer bank 1
     - 2.567 mW
     - 27.0%
     - 0.80 mW
   * - back-pointer bank 2
     - 2.561 mW
     - 10.4%
     - 0.39 mW
   * - back-pointer bank 3
     - 2.550 mW
     - 1.2%
     - 0.16 mW
   * - table way 0
     - 2.626 mW
     - 40.6%
     - 1.18 mW
   * - table way 1
     - 2.615 mW
     - 43.3%
     - 1.24 mW
   * - table way 2
     - 2.626 mW
     - 40.3%
     - 1.18 mW
   * - table way 3
     - 2.650 mW
     - 38.6%
     - 1.16 mW

Estimates for the choices
-------------------------

.. list-table::
   :header-rows: 1

   * - Choice
     - Saved
     - Estimate
   * - back-pointer banks gated by their exact chip enable
     - 8.10 mW
     - 38.98 mW, short of the goal alone
   * - and table ways gated by their exact chip enable
     - 5.76 mW more
     - 33.22 mW
   * - or table ways gated by an enable built from flip-flops (open in
       61% to 64% of cycles)
     - 3.65 mW more
     - 35.33 mW
   * - eight strong gates, their enables and the spare cells
     - about 0.1 mW added
     -

Both memories must be gated to meet the goal. The table ways are gated by an
enable built from flip-flops, which keeps 2.7 mW of margin to the goal. The
exact enable of a way depends on the back-pointer read data of the same cycle
and would put the bank's read, the pick select and the way compare in front
of the gate's enable in one cycle, with the gate's clock arriving earlier than
the registers by its own insertion. The gate-open shares come from the duty
run (``make lp-duty``), which counts every ``clk_core`` edge of the workload
run, reset and the SRAM clear included. The trial is recorded in run
``lp-trial``.

SRAM clock gates
----------------

Each SRAM wrapper clocks its macro through its own ``ICGx8DC_ASAP7_75t_R``
(``u_clock_gate``), with the test enable on ``scan_en``. A 1x gate would take
about 200 ps at SS into the clock pin and its wire (about 28 fF) and miss the
clock slew limit. ``ce_in`` keeps the exact chip enable in every wrapper.

.. list-table::
   :header-rows: 1

   * - Macro
     - Gate enable
   * - back-pointer bank
     - the bank's exact chip enable: the read at the pop, the write from the
       write register in the write cycle, or the clear
   * - table way
     - the first cycle of a slot that holds a command, the first cycle of
       every slot for the walker's candidate way, the way's write, or the
       clear
   * - every macro during the SRAM clear
     - open, since the clear is in every enable

Every term of both enables is a flip-flop output or a gate on flip-flop
outputs, and no macro read data lies in their cones. The way's enable holds
the exact one term by term, because a command read needs ``issue_valid`` in
the first cycle of the slot and a walker read needs that cycle and the
candidate way. An extra open cycle clocks the macro with ``ce_in`` low. The
engine takes read data only after a cycle with ``ce_in`` high, since the
capture gates use the exact read registers, so neither the kit model's X after
such a cycle nor the data that a closed gate holds is ever used.

Each wrapper asserts at every edge that a high chip enable finds its gate
enable high. ``make lp-gate-proof`` proves that assertion by induction for
every state and input of ``dce_bptr`` and ``dce_table``, and fails on the
late enable of the sign-off fault (``make lp-gate-proof-case``).

Clock tree
----------

The tree stage takes the clock pin of each SRAM gate off before the tree is
built, so that the tree builder gives the macros no tree of their own. After
the tree, each gate is placed at its macro's clock pin and hung on the
``clk_core`` tree net within 60 um whose arrival comes nearest to the mean
register latency less the gate's insertion. The leaf input nets, which release
1.1's extra SRAM clock buffers used, arrive up to 110 ps early for a gate.
Hold at the 848 macro input pins is repaired at FF with the new arrivals.

.. list-table::
   :header-rows: 1

   * - Figure, final layout, extracted, no derates
     - SS
     - FF
   * - gate insertion, clock pin to macro pin
     - 43.2 to 50.3 ps
     - 19.6 to 22.8 ps
   * - macro clock pin arrival
     - 210.2 to 242.5 ps
     - 117.0 to 142.6 ps
   * - mean register latency, ``clk_core``
     - 219.4 ps
     - 125.5 ps
   * - release 1.1, macro clock pin arrival
     - 102.3 to 232.1 ps
     - 65.5 to 131.8 ps
   * - release 1.1, mean register latency, ``clk_core``
     - 215.1 ps
     - 125.1 ps

The mean register latency of ``clk_core`` after the tree is held to at least
246.7 ps on placement wires, as for the 1.0 GHz grade, and that of ``clk_cfg``
to the 900 MHz layout's 250.7 ps. ``clk_cfg`` is delayed by whole buffers at
its root, each a step of 20 to 26 ps, and the buffer at the port takes the
size and flavour that lands nearest to the setting. The drop-in check
(``make lp-insertion``) measures both clocks at SS and at FF on extracted
wires, on this layout and on release 1.1's, and fails when any mean differs
by more than 10 ps.

Spare cells
-----------

Groups of spare cells stand on a grid over the standard-cell area, with
columns on the three channel middles between the macros and evenly between
them, 22.61 um apart, and six rows 20.79 um apart. Grid points on a macro or
its halo are left out, so 30 groups remain. They are placed after global
placement, on free sites nearest their grid points, and fixed, so that
detailed placement and repair keep them.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Inputs
   * - ``NAND2x1``
     - 2
     - high tie
   * - ``NOR2x1``
     - 2
     - low tie
   * - ``INVx1``
     - 3
     - low tie
   * - ``AO22x1``
     - 2
     - low tie
   * - ``OA22x2``
     - 2
     - high tie
   * - ``BUFx2``
     - 1
     - low tie
   * - ``SDFHx1`` and its own ``ICGx1``
     - 1 each
     - D and the gate's enable on the low tie, scan enable on ``scan_en``
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     -

The kit has no multiplexer cell, so an ``AO22`` or ``OA22`` with an inverter
on its select stands in for one. Outputs are left open, apart from the flop's
scan output and the gate's clock. The 480 spare cells are 1.4% of the cell
instances of the final layout. Each spare flop sits in a scan chain behind
its own gate, whose enable is tied low and whose test enable is ``scan_en``.
In ``func`` the gate is shut and the flop holds. In ``shift`` the test enable
opens it, and the flop shifts like any other. A metal-only change turns the
flop on by moving the gate's enable from the low tie to the high one.

The timer holds a gate shut when its enable is tied low, although the test
enable opens it in ``shift``, so the shift constraints of the part add a case
value of 1 on the spare gates' enables (``constraints/dce_lp_spares.sdc``).
With it, the spare flops' shift paths are timed. In ``func`` the spare flops
and the scan inputs that they drive have no clock, which is true of that mode.

The own check (``make lp-spares``) holds every standard cell within 20 um of a
group's centre, each group's mix, and every spare input on a tie or on its
clock, scan enable or chain net. It fails on an untied input, on a group moved
60 um away and on a layout without spares (``make lp-spares-case``). The list
of spare cells for the integration notes is generated from the final layout
(``make lp-spare-list``, file ``doc/spare_cells.rst``).

Layout
------

The part is laid out by the 900 MHz flow in its own build folder
(``build/lp``), on its own RTL copy (``build/lp/src``, the change order's
patches and then ``lp/rtl.patch``) with its own design description. Its
settings are given to the flow scripts as variables. The 900 MHz, change
order and 1.0 GHz builds set none of the new ones, and their DEFs rebuilt
after the scripts changed are identical, byte for byte, to those of release
1.2.

.. list-table::
   :header-rows: 1

   * - Setting
     - 900 MHz
     - Low-power part
   * - pins
     - pin placer
     - table from release 1.1's final DEF
   * - mean ``clk_core`` latency after the tree
     - as built (246.7 ps)
     - at least 246.7 ps
   * - mean ``clk_cfg`` latency after the tree
     - within 10 ps of ``clk_core``
     - nearest to 250.7 ps
   * - spare groups
     - none
     - 24 um pitch setting
   * - margins, skew target, density
     - 90, 90, 40 ps, 30 ps, 0.62
     - unchanged

Results
-------

Run ``lp-1.3`` (commit 2cacc52) gave SIGNOFF PASS for the part's
configuration, with the outline, pins and pin order held to release 1.1's
final layout. The figures come from that run and from the own checks on the
same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run ``eco-1.1``)
     - Low-power part (run ``lp-1.3``)
   * - power in the workload run, TT (estimate)
     - 47.08 mW
     - 35.25 mW
   * - setup at SS
     - +124.9 ps
     - +124.0 ps
   * - hold, worst corner
     - +17.0 ps
     - +17.4 ps
   * - hold at the macro input pins, FF
     - +29.6 ps
     - +26.2 ps
   * - static IR drop (estimate)
     - 1.00%
     - 0.65%
   * - throughput, latency
     - 450.05 M/s, 13 cycles
     - 450.05 M/s, 13 cycles
   * - mean insertion against release 1.1, SS and FF
     -
     - within 4.3 ps
   * - standard-cell area
     - 5,417 um2
     - 5,491 um2
   * - spare cells
     - none
     - 480 in 30 groups, farthest cell 18.0 um

Release 1.1's hold at the macro input pins was read from its configuration's
run in release 1.2's record (run ``release-1.2``), on a layout identical to
run ``eco-1.1``'s.
