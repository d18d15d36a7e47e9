Destination congestion engine: engineering change for release 1.1
==================================================================

Release 1.1 changes one rule of the ingress port. In release 1.0,
``ing_ready`` was still high in the cycle after the edge E at which
``rst_core_n`` is sampled low, so a command offered in that cycle was taken
at E + 1 and then lost, although the engine was already in reset. In 1.1
``ing_ready`` is low from the cycle after E, and no command is taken from
E + 1 until the SRAM clear that follows the reset has ended. The interface
document states the rule in its section on resets.

The change is made as an engineering change order (ECO) on the routed
database of release 1.0. The RTL and the scripts of release 1.0 stay as
they are, so that the build still makes the 1.0 database and its sign-off
configuration still judges it.

Cause
-----

``rst_core_n`` is captured by a ``clk_cfg`` flip-flop, the reset capture,
because its input budget leaves too little of a ``clk_core`` cycle for a
direct capture. The queue's ready flip-flop sees the captured reset through
its accept enable, so it falls one ``clk_core`` edge after the capture, at
E + 1. The port's ready is this flip-flop, and the queue's write enable is
the port handshake, so the command of E + 1 is written into the queue, which
is flushed at E + 2.

Logic change
------------

The port's ready becomes the ready flip-flop gated by the reset capture::

   ing_ready = ready & ~reset_capture

The queue's write enable, the accepted-command counter and the ready
flip-flop's own next state all use this gated ready, as they used the
ungated one before. No flip-flop is added or removed, and the accept enable
is unchanged. It is the AND of ``ENABLE``, the clear's done flag and the
inverses of the capture and of the engine reset, and the done flag is
cleared by the engine reset. The ready flip-flop therefore still falls at
E + 1. At the end of a reset, the engine reset holds it low at R + 1, and
the done flag from R + 2 until the clear ends, so the gate is needed only in
the cycle after E. Nothing else of the engine changes.

The testbench run ``core_reset`` offers a command in every cycle around E,
with the queue not full and once with it full, and checks ``ing_ready`` at
every edge from E until the clear ends, also for a reset of one ``clk_cfg``
sample. E can fall in one phase of the issue slot only, because the slots
begin 259 cycles after the ``clk_cfg`` edge that ends a reset.

The gated ready has two timing paths that release 1.0 did not have. The
reset capture launches on ``clk_cfg`` and is captured on the next
``clk_core`` edge, 1.111 ns later, at the queue's registers and at the
``ing_ready`` output, whose budget is 450 ps. Hold on these paths is met by
the same edge, because the capture's clock is balanced with ``clk_core``.

Layout change
-------------

In the 1.0 netlist the ready flip-flop's inverted output drives one inverter,
whose output net drives the ``ing_ready`` output buffer and the write
enable's AND gate. The inverse of the reset capture already reaches the
accept enable's gate beside the ready flip-flop, through two inverters. The
change is one two-input AND gate, inserted at the inverter's output: the
inverter drives a new net into the AND gate, the gate's other input joins
the existing inverse of the reset capture, and the gate drives the old net
with its loads. The gate is found and placed by query, in free sites next to
the inverter after the fill there is taken out, without moving any placed
cell. The changed nets are routed again incrementally, fill is put back, and
timing is repaired only where the change breaks a path.

Estimates for the frozen figures:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Estimate
     - Reason
   * - cells added
     - 1 to 4
     - the AND gate, and up to three buffers if the longer reset-capture
       net misses slew or setup
   * - cells removed
     - 0
     - no logic is taken out; fill cells around the new gate are replaced
   * - cells moved
     - 0
     - new cells go into free sites only
   * - nets rerouted
     - 3 to 20
     - the inverter's old and new output nets and the inverse of the
       reset capture, and neighbours that the router moves to fit them

Sign-off
--------

The change has its own sign-off configuration. It includes the same locked
limits, judges the patched RTL and testbench, and compares the final layout
with the 1.0 routed database for ports, pins, pin order, outline, placement
and clock tree. Its goals are the estimates above. A fault that leaves the
logic change out of the patch must fail the testbench run ``core_reset``,
which offers a command in every cycle around E. The final netlist is proved
equivalent to the patched RTL.
