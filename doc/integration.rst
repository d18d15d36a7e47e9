Destination congestion engine: integration notes
================================================

The destination congestion engine (``dce``) is handed to chip integration as
one hardened block on the seven-metal ASAP7 stack. It is a rectangle of
206.496 x 129.060 um with its long axis west to east, signal pins on three
edges and its supply pins on M7. Its ports and their behaviour are specified
in the interface document, and its construction in the design plan.

Unless a figure names another run, it was measured by ``make views
own-figures own-straps own-scan`` on the final layout built from commit
c692dab, the layout of run ``closure``. Figures that rest on the typical-only SRAM
view are estimates and are marked so. Release 1.1 adds one gate to that layout
by change order and changes no pin, clock or supply object. The views and
the figures of the hand-off constraints come from the 1.1 layout; the other
figures were measured on the 1.0 layout and not measured again.

Outline and pins
----------------

The die is the block's outline. The core sits 2.16 um inside it on every
side, so no cell of the block lies within 2.16 um of its edge. The south edge
has no pins, because the eight SRAMs stand in a row along it. Every signal
pin is a shape of 0.024 x 0.084 um at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 10 50

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``ing_*``
     - west
     - M4
     - 99
     - y from 93.036 to 125.004, above the SRAM row
   * - ``egr_*``
     - east
     - M4
     - 46
     - y from 93.036 to 97.356
   * - ``clk_core``
     - north
     - M5
     - 1
     - x = 105.708
   * - ``clk_cfg``
     - north
     - M5
     - 1
     - x = 107.244
   * - ``rst_core_n``, ``rst_cfg_n``
     - north
     - M5
     - 2
     - x = 124.236 and 164.556
   * - ``s_axi_*``
     - north
     - M5
     - 106
     - spread over x from 4.140 to 202.380
   * - ``scan_*``
     - north
     - M5
     - 18
     - the pair of chain n (0 to 6) in the n-th seventh of the edge, chain 7,
       ``scan_en`` and ``scan_mode`` among the AXI pins
   * - ``VDD``, ``VSS``
     - top
     - M7
     - 10 each
     - see below

Supply pins and tracks
----------------------

``VDD`` and ``VSS`` are the block's M7 straps. Each rail has ten straps of
0.544 um, 21.6 um apart, which run north to south over the whole die, from
y = 0 to y = 129.060 um. The ``VDD`` straps are centred at x = 4.896 + 21.6 k um and
the ``VSS`` straps 0.736 um to the west of them (k = 0 to 9).

The block's straps take 144 of the 2,017 M6 tracks (7.14%) and 200 of the
3,227 M7 tracks (6.20%), inside the quarter of each layer that the
specification allows for straps. The other tracks are left to the block's
own signals, which route on M2 to M7 across the whole block, and none of them
is reserved for the top. The abstract obstructs M1 to M6 over the whole
outline and M7 everywhere except twenty columns, one over each supply pin. A column is the pin widened by one M7 spacing (0.032 um) on
each side and runs from the south edge to the north edge. The view script
stops if any other M7 shape of the layout lies in a column.

The top has no metal above M7, so it feeds each rail on M7 itself: a strap of
the pin's width drawn over the pin, entering its column from the north or the
south edge. The block's IR-drop figure assumes a supply that is ideal along
the whole length of every M7 pin.

Keep-outs
---------

The top routes nothing across the block on M1 to M7, apart from its supply
straps in the M7 columns. A top-level wire reaches a signal pin only on the
pin's own layer, from outside the edge that the pin lies on. The block needs
no placement halo of its own, since its cells keep 2.16 um from its edge.

Clocks
------

``clk_core`` runs at 900 MHz (1.111 ns) and ``clk_cfg`` at 450 MHz
(2.222 ns). ``clk_cfg`` is divided from ``clk_core`` outside the block and is
synchronous to it. Every rising edge of ``clk_cfg`` must coincide at the
block's pins with every second rising edge of ``clk_core``. Paths between the
two clocks are ordinary timed paths with no synchronizer, and the block's
constraints declare both clocks at their ports with no offset, so an offset
between the two pins at the top comes straight off the slack of those paths.

Each clock has its own tree, with its root at the pin. The table gives the
latency from the pin to the clock pins of the flip-flops, midway between the
early and late arrival and without OCV derates, on extracted wires, with one
corner loaded in each session. Skew is the spread of that latency over all
flip-flops of the tree. The SRAM clock pins hang on the ``clk_core`` tree,
each through a buffer of its own, and are listed apart.

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Flip-flops
     - Mean (ps)
     - Least (ps)
     - Most (ps)
     - Skew (ps)
     - SRAM clock pins (ps)
   * - ``clk_core``
     - SS
     - 7,238
     - 215.1
     - 197.0
     - 233.6
     - 36.6
     - 102.3 to 232.1
   * - ``clk_core``
     - FF
     - 7,238
     - 125.1
     - 110.3
     - 141.3
     - 31.0
     - 65.5 to 131.8
   * - ``clk_cfg``
     - SS
     - 131
     - 216.1
     - 190.3
     - 219.2
     - 28.9
     -
   * - ``clk_cfg``
     - FF
     - 131
     - 124.4
     - 111.4
     - 126.7
     - 15.3
     -

The root of ``clk_cfg`` is delayed inside the block by four buffers, so that
both trees reach their flip-flops at the same mean latency (within 1 ps at SS
and FF), because every parameter register feeds the engine's pipeline. Both trees and this offset
are timed inside the block. The timing models carry each tree as a clock
tree path from its pin, written with the 5% late derate in force. At zero
input slew that path is 235.4 ps for ``clk_core`` and 219.4 ps for
``clk_cfg`` at SS, 176.3 and 157.7 ps at TT, and 144.6 and 124.5 ps at FF. The clock pins load
the top with 5.49 fF (``clk_core``) and 8.74 fF (``clk_cfg``) at SS.

Port budgets and loads
----------------------

Every input and output delay of the block's constraints is given against the
clock at a register whose latency lies nearest the mean of its tree. The
hand-off constraints name these registers (see Hand-off constraints). The
budgets below therefore hold when the logic across the boundary is clocked
with the block's mean insertion delay, so the top must balance its own tree
to that latency. The minimum input and output delays are 0 on every
interface.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 18 16 18

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Driver assumed
     - Load assumed
   * - West (``ing_*``)
     - ``clk_core``
     - 450 ps
     - 450 ps (``ing_ready``)
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF
   * - East (``egr_*``)
     - ``clk_core``
     -
     - 500 ps
     -
     - 10 fF
   * - North (``s_axi_*``)
     - ``clk_cfg``
     - 1.0 ns
     - 1.0 ns
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF
   * - Resets (``rst_*``)
     - ``clk_cfg``
     - 1.0 ns
     -
     - ``BUFx2_ASAP7_75t_L``
     -
   * - Clocks (``clk_*``)
     -
     -
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - Every port, shift mode
     - both, 100 MHz
     - 3.0 ns
     - 3.0 ns
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF

In the functional mode the scan inputs are held at 0, and their budgets of
1.0 ns on ``clk_cfg`` do not bind. The egress has no ready, so the pacer must
take an update in every cycle. The outputs of the timing models are limited
to 92.16 fF (184.32 fF on ``scan_out``) and 320 ps of slew.

Hand-off constraints
--------------------

``dce_func.sdc`` and ``dce_shift.sdc`` hold the constraints of each mode as
sign-off reads them, with the same clocks, uncertainty, case analysis,
derates, drivers, loads and port budgets, in the same order and with the same
comments. They stand alone. The block's own constraints take each clock's
reference register from a procedure of the sign-off command, and the view
script calls that procedure on the final layout and writes its answer into
the files as a pin. The hand-off files therefore source no file and use no
command beyond SDC and Tcl variables. Every port budget names its clock and
the clock pin of the reference register, for example::

   set_input_delay -clock clk_core -reference_pin [get_pins {u_table.ways[2].capture_q[36]$_DFF_P_/CLK}] -max 450 $ingress_inputs

The reference registers are resolved at SS on the extracted wires, and both
modes use the same two. A pin is given rather than a latency value because
the arrival at a pin follows the tree at every corner, while a value would
hold at one corner only. The table gives the arrival at each reference pin,
midway between the early and late arrival with the 5% derates of the
constraints in force, beside the mean of the tree as sign-off finds it. The
figures come from ``make views`` on the final layout of the release 1.1
change order in ``build/eco/flow``, built from the inputs of commit 42f6284.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS arrival (ps)
     - SS tree mean (ps)
     - FF arrival (ps)
     - FF tree mean (ps)
   * - ``clk_core``
     - ``u_table.ways[2].capture_q[36]$_DFF_P_/CLK``
     - 215.5
     - 215.5
     - 127.0
     - 125.3
   * - ``clk_cfg``
     - ``u_regs.read_data[0]$_DFF_P_/CLK``
     - 216.5
     - 216.4
     - 123.1
     - 124.5

Sign-off picks the reference register again at each corner, and takes other
registers at FF. With the SS registers kept, the worst hold slack at FF is
unchanged (17.9 ps in both modes), but the worst slack of a port path at FF
differs from sign-off's by up to 2.0 ps in setup (inputs in ``func``) and
2.0 ps in hold (outputs in ``shift``).

To time the block alone, read the logic netlist ``dce.v``, the parasitics
``dce.spef`` and the ASAP7 Liberty of one corner with the SRAM views, then
the constraints of the mode, and propagate both clocks
(``set_propagated_clock [all_clocks]``), which the constraints leave to the
session as sign-off does. With ideal clocks the latency and skew of the trees
drop out of every path, and no slack describes the layout. The files name the
block's own ports and pins, so they apply with ``dce`` as the current design.
At the top, the block is timed from its timing models and abstract, and the
port budgets above are the ones that the top's paths to and from the block
must meet.

``make views`` times each file in this way, at SS and at FF, and compares it
with the mode's own constraints on the final database. The worst setup and
hold slack, over all paths and over the paths from the inputs and to the
outputs, agree within 1 ps at SS, and the worst hold slack agrees at FF. On
this layout they agree exactly.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``
     - SS
     - 110.6
     - 37.2
   * - ``func``
     - FF
     -
     - 17.9
   * - ``shift``
     - SS
     - 6,278.4
     - 37.2
   * - ``shift``
     - FF
     -
     - 17.9

Resets
------

Both resets are active low and synchronous. Each is sampled at a rising edge
of ``clk_cfg``, with the 1.0 ns input delay above, into a flip-flop beside its
pin, so both clocks must run while a reset is asserted. ``rst_cfg_n`` also
clears the AXI ready flip-flops at the same edge. The two resets are
independent and may be released in either order. The registers' reset values
are the engine's defaults, so an engine that leaves reset before the
registers works with those values until they are written.

A reset of the engine alone (``rst_core_n``) flushes the queue and the
pipeline and clears the counters, due bits, use order and timers. The
registers keep their values and the AXI slave keeps working. ``ing_ready``
is low from the cycle after the first ``clk_cfg`` edge that samples
``rst_core_n`` low, because since release 1.1 it is gated by the reset's pin
flip-flop. ``ing_ready`` is therefore reached from that ``clk_cfg``
flip-flop as well as from its own ``clk_core`` flip-flop, and the timing
models give it an arc from each clock. When the reset ends, the engine writes zeros into all eight SRAMs in
256 cycles, and only then raises ``STATUS.READY`` and, with ``ENABLE`` at 1,
``ing_ready``. A reset of the registers alone (``rst_cfg_n``) returns every
parameter register to its reset value and holds the AXI ready signals low,
while the engine keeps running with the reset values. The
exact cycles, and what happens to a command or a write in flight, are given
in the interface document, section Resets.

Scan and test mode
------------------

Every flip-flop is a scan flip-flop on one of eight chains, stitched by
location. ``scan_en`` selects shift and opens every clock gate through its
test enable. ``scan_mode`` holds the SRAM chip enables low and lets the chains
drive ``scan_out``, which reads 0 while ``scan_mode`` is 0. In the functional
mode both must be tied to 0. In shift mode both are 1 and both clocks run at
100 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - ``clk_core``
     - 1,034 each
     - not inverted
   * - 7
     - ``clk_cfg``
     - 131
     - inverted

The chain lengths and inversions were read from the final layout, and a
pattern was shifted through each of the eight chains of the final netlist in
simulation (``own-scan``, 8 of 8 passed).

SRAM models and estimates
-------------------------

The block holds four ``fakeram_256x128`` and four ``fakeram_256x64`` macros.
Their Liberty view is typical only and serves every corner, with a 10% derate
in the block's constraints. These figures rest on it and are estimates:

* every path through an SRAM, which in the timing models counts only towards
  the minimum period of ``clk_core`` (1,000.4 ps at SS, 722.8 ps at TT and
  600.3 ps at FF, against 1,111 ps),
* the block's power and IR drop, which take 3 mW for each 256x128 macro and
  2 mW for each 256x64 macro, as the specification states.

The SRAM clock-pin latencies in the clock table rest on the buffers before
the pins and on the pins' capacitance, and are measured figures.

Timing models
-------------

The models are written from the final layout and its extracted wires, one
corner to a session, in the functional mode. Their constraints are the
functional ones as signed off, without the driving cells, which would
otherwise be counted into every arc. The arcs therefore include the 5% OCV
derate (10% on the SRAMs), and the minimum periods include the 30 ps setup
uncertainty. A top that derates the models' arcs again counts that variation
twice on them, which errs on the safe side. The models carry no arc for the
scan ports, the 29 inputs that the engine does not read, or the two response
bits that stay 0. Their area (13,673.0 um2) is not the outline's, which the
abstract gives.

Supply drop
-----------

The block's sign-off limit is a static drop of 3% on each rail, measured from
its M7 pins. Run ``closure`` (commit c692dab) measured 1.00% (VSS, 0.99% on VDD) at the
workload's power, with the supply ideal along
every M7 pin. This is an estimate, since it takes the SRAM powers above. Drops
at the two levels add, so the top must hold its own drop up to the block's M7
pins within the share of the chip's budget that is left above the block's.

Views
-----

``make views`` builds every view into ``build/views`` from the final layout
and committed files. The final layout is read from the folder that
``VIEWS_SOURCE`` names, which must hold ``6_final.odb`` and ``6_final.gds``.
By default it is ``build/flow``, and the layout is then rebuilt first if any
of its inputs has changed. Each view is checked as it is written, and a
failed check stops the target. ``make views-cases`` shows each of these checks
failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - View
     - File
     - Written by
     - Checked by
   * - Layout
     - ``dce.gds``
     - the flow's GDS merge, copied
     - ``scripts/own/gds_layers.py``: no shape on M8, M9, V7 or V8
   * - Abstract
     - ``dce.lef``, committed as ``views/dce.lef``
     - ``scripts/views/layout_views.tcl``
     - ``scripts/views/check_abstract.tcl``: outline, every pin on its edge
       and layer as in the layout, supply pins clear, every M7 signal shape
       obstructed
   * - Timing models
     - ``dce_ss.lib``, ``dce_tt.lib``, ``dce_ff.lib``, committed in
       ``views/``
     - ``scripts/views/timing_model.tcl``
     - ``scripts/views/check_timing_models.py``: corner conditions, pins as
       in the abstract, arcs on every used port, each corner at least 5%
       faster than the one before
   * - Netlists
     - ``dce.v`` (logic), ``dce_physical.v`` (with fill, taps and supply
       connections)
     - ``scripts/views/layout_views.tcl``
     - no fill or tap cell in ``dce.v``
   * - Parasitics
     - ``dce.spef``
     - ``scripts/views/layout_views.tcl``, with the platform's extraction
       rules
     - every driver with a load is annotated when the models are written
   * - Constraints
     - ``dce_func.sdc``, ``dce_shift.sdc``
     - ``scripts/views/handoff_sdc.tcl``, from the constraints of each mode
       and the final layout
     - ``scripts/views/check_handoff_sdc.tcl``: no file, absolute path or
       command beyond SDC, a clean read on ``dce.v`` and ``dce.spef``, and
       the worst slack of the mode's own constraints within 1 ps
   * - Technology
     - ``tech_7m.lef``
     - ``scripts/derive_stack.tcl``
     - ``make check-stack``

The platform's extraction rules hold one model, which serves every corner,
so one SPEF stands for SS, TT and FF. The stack derivation runs alone as
``tclsh scripts/derive_stack.tcl PLATFORM_DIR OUT_DIR``.

After a layout change, ``make views-update`` copies the abstract and the
timing models into ``views/`` to be committed. Sign-off's ``rebuilt`` check
fails while the committed files differ from the ones just built. The clock
figures above come from ``make own-figures``, which also prints the core
utilization (55.3% on this layout).

Not checked here: the abstract and models in a top-level run, flat timing of
the block inside a top, the hand-off constraints in a timer other than the
layout tool's, and timing models of the shift mode, which the block does not
provide.

1.0 GHz grade
-------------

Release 1.2 adds a speed grade with ``clk_core`` at 1.0 GHz and ``clk_cfg``
at 500 MHz, divided from ``clk_core`` and synchronous to it as above. Its
ports, pins, pin order, outline, supply pins and scan chains are those of
the 900 MHz part, so it takes the same place at the top, and its function
is release 1.1's with the walker's mend (interface, section Increase-timer
walker). Its views
are built by ``make g1-views`` into ``build/g1/views`` from the grade's final
layout in ``build/g1/flow``, with the same checks, and the abstract, timing
models and hand-off constraints are committed in ``views/1g/``. The abstract
is identical to the 900 MHz one. The figures in this section come from the
grade's layout built from commit a88a1c4, which carries the walker's mend
(run ``g1-ways``).

.. list-table::
   :header-rows: 1

   * - Item
     - 900 MHz
     - 1.0 GHz
   * - ``clk_core``, ``clk_cfg``
     - 1.111 ns, 2.222 ns
     - 1.000 ns, 2.000 ns
   * - ``ing_*`` budget, share of the period
     - 450 ps, 40.5%
     - 450 ps, 45.0%
   * - ``egr_*`` budget, share of the period
     - 500 ps, 45.0%
     - 500 ps, 50.0%
   * - ``s_axi_*``, ``rst_*`` budget, share of the ``clk_cfg`` period
     - 1.0 ns, 45.0%
     - 1.0 ns, 50.0%
   * - mean ``clk_core`` insertion, SS and FF
     - 215.1 ps, 125.1 ps
     - 222.9 ps, 130.3 ps
   * - mean ``clk_cfg`` insertion, SS and FF
     - 216.1 ps, 124.4 ps
     - 214.6 ps, 123.4 ps
   * - ``clk_core`` skew, SS and FF
     - 36.6 ps, 31.0 ps
     - 25.7 ps, 20.0 ps
   * - SRAM clock pins, SS
     - 102.3 to 232.1 ps
     - 121.3 to 254.3 ps
   * - timing models' ``clk_core`` tree path, SS, TT, FF
     - 235.4, 176.3, 144.6 ps
     - 246.8, 184.4, 149.4 ps
   * - timing models' minimum ``clk_core`` period, SS
     - 1,000.4 ps
     - 972.2 ps
   * - ``TIMER_PRESCALER`` reset value 6187
     - tick 13.75 us
     - tick 12.376 us; write 6874 for 13.75 us

The insertion figures are the mean register latency on extracted wires, as
in the clock table above, measured on release 1.1's layout and the grade's
by ``make g1-insertion``, which fails on a difference of more than 10 ps.
A top balanced to the 900 MHz block's mean insertion therefore takes the
grade unchanged. The timing models' tree path at SS is 11.4 ps longer in
the grade than in the 900 MHz part and its mean 7.8 ps longer, so a top
whose tree builder balances a block to that path rather than to the mean
gives the grade within 3.6 ps of the 900 MHz part's insertion.

The grade draws 52.3 mW in the workload run (run ``g1-ways``), against 47.1 mW at 900 MHz,
and its static drop is 1.11% (VSS, 1.10% on VDD) with the supply ideal along
every M7 pin. Both take the specification's SRAM powers at 1.0 GHz (3.34 mW
for each 256x128 macro and 2.23 mW for each 256x64 macro) and are estimates.

The port budgets are the 900 MHz ones in nanoseconds, so the logic outside
the block has the same time on every interface and the block takes the
whole of the shorter period. The hand-off constraints of the grade name
``u_walker.due_group[16].bits[11]$_SDFF_PP0_/CLK`` (``clk_core``) and
``u_regs.timer_prescaler_value[15]$_DFF_P_/CLK`` (``clk_cfg``) as reference
pins, resolved on the grade's layout at SS (223.3 and 215.0 ps against
tree means of 222.9 and 214.6 ps). They declare the grade's periods, 1.000 and 2.000 ns,
since release 1.3. The copy in tag ``v1.2`` declares the 900 MHz periods and
must not be used for the grade.

Low-power 900 MHz part
----------------------

Release 1.3 is the 900 MHz part with its SRAM clocks gated by their chip
enables and with spare cells for metal-only changes. Its function, ports,
pins, pin order, outline, supply pins, clocks, budgets and scan chains are
those of release 1.1, so it takes the same place at the top. Its views are
built by ``make lp-views`` into ``build/lp/views`` from the part's final
layout in ``build/lp/flow``, with the same checks, and the abstract, timing
models and hand-off constraints are committed in ``views/lp/``. The figures
in this section come from the part's layout of run ``lp-1.3``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Low-power part
   * - power in the workload run, TT (estimate)
     - 47.08 mW
     - 35.25 mW
   * - static IR drop, worst rail (estimate)
     - 1.00%
     - 0.65%
   * - mean ``clk_core`` insertion, SS and FF
     - 215.1 ps, 125.1 ps
     - 219.4 ps, 125.5 ps
   * - mean ``clk_cfg`` insertion, SS and FF
     - 216.1 ps, 124.4 ps
     - 219.1 ps, 124.2 ps
   * - ``clk_core`` skew, SS and FF
     - 36.6 ps, 31.0 ps
     - 52.2 ps, 26.3 ps
   * - SRAM clock pins, SS
     - 102.3 to 232.1 ps
     - 210.2 to 242.5 ps
   * - SRAM gate insertion, SS and FF
     - no gate
     - 43.2 to 50.3 ps, 19.6 to 22.8 ps
   * - timing models' ``clk_core`` tree path, SS, TT, FF
     - 235.4, 176.3, 144.6 ps
     - 248.4, 181.5, 144.4 ps
   * - timing models' minimum ``clk_core`` period, SS
     - 1,000.4 ps
     - 995.0 ps

The insertion figures are the mean register latency on extracted wires,
measured on release 1.1's layout and the part's by ``make lp-insertion``,
which fails on a difference of more than 10 ps. A top balanced to release
1.1's mean insertion therefore takes the part unchanged. Each SRAM clock pin
is driven by its own gate, placed at the pin, and its arrival lies within the
register spread. The power and IR figures take the specification's SRAM
powers and the SRAMs' typical-only views, and are estimates.

The hand-off constraints of the part name ``u_issue.key_q[54]$_DFF_P_/CLK``
(``clk_core``) and ``u_regs.timer_prescaler_value[7]$_DFF_P_/CLK``
(``clk_cfg``) as reference pins, resolved on the part's layout at SS.

Spare cells
~~~~~~~~~~~

The part holds 480 spare cells in 30 groups on a grid of 22.61 x 20.79 um
over the standard-cell area, every standard cell within 20 um of a group.
Each group holds two ``NAND2x1``, two ``NOR2x1``, three ``INVx1``, two
``AO22x1``, two ``OA22x2`` and one ``BUFx2``, a ``TIELOx1`` and a ``TIEHIx1``
that hold their inputs, and one ``SDFHx1`` behind its own ``ICGx1``. Outputs
are open. An ``AO22`` or ``OA22`` with an inverter on its select takes the
place of a multiplexer, which the kit lacks. Every spare cell is placed
FIXED, and a metal-only change uses the cells in place.

The spare flop is in a scan chain, with its D on the low tie. Its gate's
enable is on the low tie and its test enable on ``scan_en``, so the flop
holds in ``func`` and shifts in ``shift``. A metal-only change turns the flop
on by moving the gate's enable to the group's high tie. The timer holds a
gate shut when its enable is tied low, whatever the test enable, so the
part's shift constraints, and with them ``views/lp/dce_shift.sdc``, carry
``set_case_analysis 1 [get_pins spare_*_gate_0/ENA]``. A top that times the
block flat in ``shift`` keeps that line, or the spare flops' shift paths go
untimed. The list of every spare cell with its place is generated from the
final layout by ``make lp-spare-list``:

.. include:: spare_cells.rst

Compact part
------------

Release 1.4 is the low-power part of release 1.3 in a smaller outline, for a
place at the top with less room. Its function, ports, supply structure,
clocks, modes, budgets and scan chains are those of release 1.3, and its pins
keep their edges, layers and order. The outline, the pin places, the clock
insertion and the spare-cell names are its own, so it does not drop into the
place of an earlier part. Its views are built by ``make compact-views`` into
``build/compact/views`` from the part's final layout in
``build/compact/flow``, with the same checks, and the abstract, timing models
and hand-off constraints are committed in ``views/compact/``. The figures in
this section come from the part's layout of run ``compact-1.4``.

The die is 181.440 x 113.400 um with the core 2.16 um inside it on every
side. Every signal pin is a shape of 0.024 x 0.084 um at the die edge, on
the edge and layer of the earlier parts, and in the same order along it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 10 50

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``ing_*``
     - west
     - M4
     - 99
     - y from 92.076 to 109.356, above the SRAM row
   * - ``egr_*``
     - east
     - M4
     - 46
     - y from 92.076 to 96.396
   * - ``clk_*``, ``s_axi_*``, ``rst_*``, ``scan_*``
     - north
     - M5
     - 128
     - x from 3.804 to 177.612

``make compact-views`` writes the pin table of the abstract
(``views/compact/dce.lef``), which gives every pin's place. ``VDD`` and
``VSS`` are nine M7 straps each, 0.544 um wide and 21.6 um apart, from y = 0
to y = 113.400 um. The ``VDD`` straps are centred at x = 4.896 + 21.6 k um
and the ``VSS`` straps 0.736 um to the west of them (k = 0 to 8). They take
180 of the 2,835 M7 tracks (6.35%) and the M6 straps 126 of 1,772 M6 tracks
(7.11%). The abstract obstructs the outline as for the earlier parts, with
eighteen open M7 columns.

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power part
     - Compact part
   * - die
     - 206.496 x 129.060 um
     - 181.440 x 113.400 um
   * - power in the workload run, TT (estimate)
     - 35.25 mW
     - 35.41 mW
   * - static IR drop, worst rail (estimate)
     - 0.65%
     - 0.65%
   * - mean ``clk_core`` insertion, SS and FF
     - 219.4 ps, 125.5 ps
     - 211.1 ps, 122.0 ps
   * - ``clk_core`` register latency range, SS
     - 199.5 to 251.7 ps
     - 189.5 to 232.7 ps
   * - mean ``clk_cfg`` insertion, SS and FF
     - 219.1 ps, 124.2 ps
     - 216.6 ps, 123.8 ps
   * - ``clk_core`` skew, SS and FF
     - 52.2 ps, 26.3 ps
     - 43.2 ps, 26.1 ps
   * - ``clk_cfg`` skew, SS and FF
     - 6.6 ps, 3.2 ps
     - 4.2 ps, 5.5 ps
   * - SRAM clock pins, SS and FF
     - 210.2 to 242.5 ps, 117.0 to 142.6 ps
     - 184.9 to 240.6 ps, 109.7 to 137.6 ps
   * - SRAM gate insertion, SS and FF
     - 43.2 to 50.3 ps, 19.6 to 22.8 ps
     - 44.8 to 53.7 ps, 21.5 to 23.8 ps
   * - timing models' ``clk_core`` tree path, SS, TT, FF
     - 248.4, 181.5, 144.4 ps
     - 235.1, 174.8, 140.5 ps
   * - timing models' minimum ``clk_core`` period, SS
     - 995.0 ps
     - 1,039.6 ps

The insertion figures are the mean register latency on extracted wires,
measured by ``make compact-figures`` (one corner a session). A top places the
part with its own tree balanced to these figures, not to release 1.1's. The
port budgets of the earlier parts hold against the registers named in the
part's hand-off constraints, ``u_rate.command_result_q[13]$_DFF_P_/CLK``
(``clk_core``) and ``u_regs.rate_min_value[5]$_DFFE_PP_/CLK`` (``clk_cfg``),
resolved on the part's layout at SS (211.6 and 216.9 ps against tree means
of 211.1 and 216.6 ps). The power and IR figures take the specification's
SRAM powers and the SRAMs' typical-only views, and are estimates.

The part holds 496 spare cells in 31 groups, each of release 1.3's mix, on a
grid of 19.87 x 15.58 um, every standard cell within 20 um of a group. Its
groups are named by their column and row on this grid, so the names differ
from release 1.3's and its list, generated from the part's final layout by
``make compact-spare-list``, is its own:

.. include:: compact_spare_cells.rst

Compact part, release 1.5
-------------------------

Release 1.5 is release 1.4 with one metal-only change, described in
``doc/compact_eco.rst``: ``ing_ready`` is low from the ``clk_cfg`` edge that
takes a write of 0 to ``ENABLE``. It is a drop-in for release 1.4. The
outline, the pins and their shapes, the pin order, the supply straps and the
clock tree are release 1.4's, which sign-off's ``[frozen]`` table holds
(``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``,
``base_layers``, and the masks V5, M6, V6 and M7). Its views are built by
``make compact-eco-views`` into ``build/compact_eco/views`` from the changed
layout in ``build/compact_eco/flow``, and the abstract, timing models and
hand-off constraints are committed in ``views/compact_eco/``. The abstract
equals release 1.4's. The figures below come from the changed layout of run
``compact-eco-1.5``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - mean ``clk_core`` insertion, SS and FF
     - 211.1 ps, 122.0 ps
     - 211.1 ps, 122.0 ps
   * - mean ``clk_cfg`` insertion, SS and FF
     - 216.6 ps, 123.8 ps
     - 216.6 ps, 123.8 ps
   * - ``clk_core`` skew, SS and FF
     - 43.2 ps, 26.1 ps
     - 43.2 ps, 26.1 ps
   * - ``clk_cfg`` skew, SS and FF
     - 4.2 ps, 5.5 ps
     - 4.2 ps, 5.5 ps
   * - timing models' ``clk_core`` tree path, SS, TT, FF
     - 235.1, 174.8, 140.5 ps
     - 235.1, 174.8, 140.5 ps
   * - timing models' minimum ``clk_cfg`` period, SS
     - 581.9 ps
     - 655.9 ps

The ``clk_cfg`` minimum period of the timing models rises because the
``CONTROL`` register now reaches ``ing_ready`` within the ``clk_core`` cycle.
The hand-off constraints resolve the ``clk_core`` reference on another
register of the same latency at SS, ``u_bptr.write_data_q[2]$_DFF_P_/CLK``
(211.6 ps, as for release 1.4's reference), and the ``clk_cfg`` reference on
the same register as release 1.4.

The port's timing changes on one output. ``ing_ready`` now also depends on
``ENABLE``, launched on ``clk_cfg``. Against the west budget of 450 ps it has
+103.8 ps of setup slack at SS and +384.8 ps at FF, and the queue's
registers take the same signal with +239.2 ps at SS, on the flow's extracted
wires (``build/compact_eco/flow/6_final.log``). The old path from the queue's
ready and the reset capture to ``ing_ready`` loses about 99 ps at SS to the
spare cells and their wires and keeps +195.0 ps.

Erratum of releases 1.0 to 1.4: a command offered in the ``clk_core`` cycle
after the edge that takes a write of 0 to ``ENABLE`` is accepted if the
queue had room, as the interface states in its section on the queue. A
top that writes 0 to close the port must allow for that command with those
releases.

Two of the part's 496 spare cells are in use, ``spare_4_5_inv_0`` and
``spare_4_5_nor2_0``. The other 494 are left, in all 31 groups, with their
inputs tied and their outputs open. Release 1.5's list, generated from the
changed layout by ``make compact-eco-spare-list``, marks the two in use:

.. include:: compact_eco_spare_cells.rst

Compact part with exact table-way clock gates, release 1.6
----------------------------------------------------------

Release 1.6 is release 1.5's function with the walker's mend and with each
table way's SRAM clock gate opened by its exact chip enable, described in ``doc/compact_power.rst``. It
is a drop-in for release 1.5: the outline, the pins and their shapes, the pin
order, the registers and the port behaviour cycle for cycle, apart from the
records that the walker reads in each slot (the walker's mend), are release
1.5's, and
sign-off's ``[frozen]`` table holds the first four against release 1.5's
final layout (``ports``, ``pins``, ``pin_order``, ``outline``). The part is
synthesized and laid out again, so the cells, the clock tree and the
spare-cell places are new. Its views are built by ``make
compact-power-views`` into ``build/compact_power/views`` and committed in
``views/compact_power/``. The figures below are the own clock figures on
the final layouts (``make compact-power-figures``, ``make
compact-eco-figures``) and the timing models' checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - mean ``clk_core`` insertion, SS and FF
     - 211.1 ps, 122.0 ps
     - 216.4 ps, 125.3 ps
   * - mean ``clk_cfg`` insertion, SS and FF
     - 216.6 ps, 123.8 ps
     - 215.0 ps, 123.1 ps
   * - ``clk_core`` skew, SS and FF
     - 43.2 ps, 26.1 ps
     - 57.8 ps, 33.5 ps
   * - ``clk_cfg`` skew, SS and FF
     - 4.2 ps, 5.5 ps
     - 7.2 ps, 6.1 ps
   * - timing models' ``clk_core`` and ``clk_cfg`` tree path, SS
     - 235.1 ps, 221.3 ps
     - 248.5 ps, 231.9 ps
   * - timing models' minimum ``clk_cfg`` period, SS
     - 655.9 ps
     - 611.0 ps

The mean insertion of each clock is within 5.3 ps of release 1.5's at SS and
FF, so the top's tree needs no change (``make compact-power-insertion``).
The figures are those of the layout of run ``compact-power-ways``.

The scan chains keep their number (eight), their ports and their clocks, but
a new synthesis and placement restitched them by location, so the top
generates its test patterns again for release 1.6.

The part draws 33.45 mW in the workload run (run ``compact-power-ways``).
The table ways' gates open in 40.5% to 46.2% of the workload's cycles,
exactly as their chip enables, against 61.0% to 64.5% in release 1.5 with
the same walker (``make compact-power-duty``).

The part holds 496 spare cells in 31 groups on release 1.4's grid, pitch,
mix and group names, all free. Their places are new:

.. include:: compact_power_spare_cells.rst
