Destination congestion engine: metal-only change for release 1.5
=================================================================

Release 1.5 changes one rule of the ingress port of the compact part. In
releases 1.0 to 1.4, ``ing_ready`` stays high in the ``clk_core`` cycle after
the ``clk_cfg`` edge W that takes a write of 0 to ``ENABLE``, if the queue was
not full at W, and a command offered in that cycle is accepted at W + 1 and
executed. In release 1.5 the port closes at W. The interface states the rule
and the earlier window as an erratum in its section on the queue. Release 1.5
is a drop-in for release 1.4: the outline, the pins, the clock tree and its
insertion are unchanged.

The change is made as a metal-only change order on the routed database of
release 1.4. The RTL, patches, testbench and scripts of the released parts
stay as they are, so the build still makes every released database and
their sign-off configurations still judge them.

Cause
-----

``ENABLE`` is the ``CONTROL`` register on ``clk_cfg``. It reaches the port
only through the queue's accept enable, which is the next state of the
registered ready. The port signal is the registered ready gated by the reset
capture (release 1.1), so it falls one ``clk_core`` edge after ``ENABLE``,
at W + 1. A full queue already holds the registered ready low, so the window
shows only when the queue has room at W.

Logic change
------------

The port is open only while the registered ready is high, the reset capture
is low and ``ENABLE`` is 1::

   port_open = ready & ~reset_capture & enable

``port_open`` drives ``ing_ready`` and the queue's write, as before. No
flip-flop is added or removed, and the accept enable is unchanged, so the
registered ready still rises one ``clk_core`` edge after ``ENABLE`` returns to
1. The change is ``compact_eco/rtl.patch``, applied after the change order's
and the low-power part's patches to a copy in ``build/compact_eco/src``
(``make compact-eco-source``).

The new input of the gate comes from ``clk_cfg``. It takes the west output
budget of 450 ps into ``ing_ready`` and one ``clk_core`` cycle into the
queue's registers, as the reset capture's path does.

Testbench
---------

The release 1.5 testbench (``compact_eco/bench.patch``) ends its
``registers`` run with 48 writes of ``CONTROL`` and register resets under
traffic, and checks ``ing_ready`` and every handshake at every ``clk_core``
edge round them, with no skip window: a write of 0 then 1, writes six
cycles apart, writes that leave byte 0 out, and register resets of one and
three samples. At W the queue holds from one command to all twenty, filled
in every cycle or held at one command a slot, taken at W or offered after it.
The testbench keeps its twelve runs, which sign-off allows at most. The run
fails on release 1.4's RTL at W + 1 after 42 of the 48 writes of 0 (the six
others find the queue full), which sign-off's ``[[fault]]`` and ``make
compact-eco-bench-case`` show, and on release 1.4's final netlist in
gate-level simulation (``make compact-eco-gatesim``). Release 1.5's final
netlist passes it (``make compact-eco-gatesim-fixed``).

Layout change
-------------

In release 1.4's netlist, ``port_open`` is the output of the NOR2 ``_26702_``
(inputs: the inverted reset capture and the registered ready's QN), on net
``net1270``. Its only load is the buffer ``rebuffer2354``, which drives both
the port's buffer chain and the queue's write logic. The ``CONTROL``
register is a scan flip-flop with QN alone, so its own net ``_07342_``
carries ``ENABLE`` inverted. The true-polarity net after its inverter runs on
M6 and M7, and a new sink there would reroute it whole on those masks, so
the gate takes the register's QN net, which runs on M2 and M3.

Two spare cells of group 4_5, the group nearest to ``_26702_`` (13.9 um),
make the gate::

   port_open = NOR2(INV(port_open_ungated), ENABLE_N)

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Cell
     - Kind
     - Connections
   * - ``spare_4_5_inv_0``
     - INVx1
     - A on ``eco_port_open_ungated`` (the output of ``_26702_``), Y on
       ``eco_port_closed``
   * - ``spare_4_5_nor2_0``
     - NOR2x1
     - A on ``eco_port_closed``, B on ``_07342_`` (``CONTROL`` QN), Y on
       ``net1270`` (the old port signal's load)

Five nets change: ``net1270``, ``_07342_`` and the group's tie net
``spare_4_5_low`` keep their names with other pins, and
``eco_port_open_ungated`` and ``eco_port_closed`` are new. No cell is added,
removed, moved or resized, and fill and taps are not touched.

The change is three steps of ``make compact-eco-layout`` on
``build/compact/flow/6_final.odb``:

#. ``flow/enable_edit.tcl`` finds the port signal's gate back from
   ``ing_ready`` through its buffers, the ``CONTROL`` register and the
   nearest free spare group, makes the connections, removes the wires of
   the five nets and writes the edited DEF.
#. ``flow/enable_route.tcl`` reads that DEF in a session of its own, turns
   the wiring of every other net into special wiring of the same net, which
   the router keeps and routes around, and routes the five nets on M2 to M5.
#. ``scripts/splice_nets.py`` copies the five nets' wiring into the edited
   DEF, and ``flow/enable_final.tcl`` reads the result, runs the router's
   rule check and the antenna check on the whole layout, and writes the
   database, netlist, parasitics and timing reports.

The old wiring of the five nets was on M2 and M3 with VIA12 and VIA23. The
new wiring is on M2 to M5 with VIA12 to VIA45. The masks M1 (via landings),
V1, M2, V2, M3, V3, M4, V4 and M5 change. V5, M6, V6 and M7, which carry the
grid and the long buses, are held, and sign-off's ``[frozen]`` table holds
them with ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree``.

Spare cells
-----------

The part's own spare-cell check takes ``compact_eco/spares_in_use.txt`` as an
allowance: a listed cell must be connected, and every other spare must still
have its inputs tied and its outputs open. Release 1.5's list,
``doc/compact_eco_spare_cells.rst``, marks the two cells in use. Release
1.4's list stays as released. 494 spare cells remain in 31 groups, and group
4_5 keeps its second NOR2, its other two inverters and the rest of its mix.

Sign-off
--------

``signoff/dce_compact_eco.toml`` includes the compact part's locked limits
unchanged. Its synthesis netlist is the patched RTL synthesized again and
taken through the part's floorplan and spare step (``make
compact-eco-spares``), which adds release 1.4's spare cells under their own
names, because ``equiv`` matches registers and a synthesis alone has no
partner for the 31 spare flip-flops. The check compares the spare cells'
names and kinds with release 1.4's netlist. Its goals allow no cell added,
removed, moved or resized and at most five nets rerouted.
