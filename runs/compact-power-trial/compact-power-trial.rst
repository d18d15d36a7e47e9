Run compact-power-trial: table-way cells at placement and global route
======================================================================

Release 1.6's RTL was synthesized and taken through placement, the clock
tree and global route in ``build/compact_power/flow``
(``make compact-power-make CPOW_GOAL=build/compact_power/flow/5_1_grt.odb``)
three times, with three placements of the cells that serve the table ways,
before any detailed routing. Each pass from placement to global route took
under 90 s at eight threads. Synthesis gave 26,504 cells. The figures are
the flow's (``5_1_grt.log``, ``run_summary.txt``), from the working tree
before commit b82b427, which holds the third placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1: capture flops fixed at their read-data pins
     - 2: every way cell in a region of its side
     - 3: input cells in a region of their side
   * - cells kept a way
     - 128 capture flops and the SRAM gate, fixed
     - 587 to 606 (capture, forwarding, write and address cells, SRAM gate)
     - 151 or 152 (write and address cells, SRAM gate and enable)
   * - M6 edges over the reserve, before and after the route's repair
     - 359, 568
     - 64, 121
     - 4, 0
   * - all layers after the repair (M2, M4, M6, M7)
     - 689 (61, 44, 568, 2)
     - 184 (17, 45, 121, 0)
     - 0
   * - setup at SS after global route (flow)
     - +36.6 ps
     - +57.5 ps
     - +82.2 ps
   * - hold at FF after global route (flow)
     - +16.9 ps
     - +16.5 ps
     - +16.4 ps

Release 1.4's global route left 18 M6 edges over the reserve.

In the first pass the capture flip-flops stood in a column at each way's
read-data pins. The command and walker results and the match record, which
every way takes for forwarding and for its write data, were then driven by
flip-flops and buffers low in the western channel and crossed to the eastern
channel over way 1 and way 2 at the read-data pins, on M6, the only layer
that runs across the macros. The congested edges lay at x 100 to 110 and
130 to 140 um, y 0 to 40 um. A rebuffered result bit, for example, drove
gates at (96, 6) and (141, 2) um.

In the second pass each way's capture, forwarding, write and address cells
and its SRAM gate were kept in a region from the macro's halo to the
channel's middle during global placement, and every other cell out of the
channels. The result flip-flops moved to the corridor (6 of 384 stayed in the
channels), but each bus still had loads at the same height in both channels,
once at the read-data pins and once at the write-data pins, and the
shortest tree crosses over the middle ways at that height. The route's hold
buffers on the buses, which drive loads in both channels, added more. The
congested edges lay at x 130 to 140 um, y 60 to 90 um, over by one track
each.

In the third pass only the cells whose loads are all one way's macro inputs
are kept in that way's region, and the capture and forwarding cells go to the
corridor above the channels with the buses. No edge is over the reserve on
any layer, and setup is the best of the three. The part keeps this
placement. It does not keep the capture and forwarding cells on their way's
side of the channel, as the plan's grouping has it. The way-enable path had
+140 ps (first pass, placement wires) and +204 ps (third pass) at SS in a
session on the global-route database; the share divider's worst path had
+124.9 ps.

The layout picture after placement of the third pass is ``placed.png``.
