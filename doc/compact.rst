Destination congestion engine: compact part
============================================

Release 1.4 is release 1.3's low-power 900 MHz part in a smaller place at the
top. The RTL, the SRAM clock gates and the spare-cell mix are those of release
1.3, and the die is 181.440 x 113.400 um (20,575.3 um2, 1.6:1, long axis west
to east), 23% less than release 1.3's 26,650.4 um2. The pins keep their edges,
layers and order. The part is not a drop-in for the earlier parts, so its
clock insertion is its own and the integration notes give it. Releases 1.0 to
1.3 stay as released, and the same checkout builds and signs off all five
configurations.

Clocks, modes, uncertainty, OCV, corners, port budgets, throughput, latency,
the SLVT share, IR drop, the stack, the strap limit and the power goal of
38.0 mW are release 1.3's. The sign-off configuration is ``dce_compact``.

Outline and utilization
-----------------------

The outline is fixed by the place at the top, so utilization is a result. The
core is the die less the eight-row margin of 2.16 um on each side: 177.120 x
109.080 um (404 rows of 0.270 um, 410 steps of 0.432 um), 19,320.3 um2.

The part's own synthesis gives 25,636 cells and 7,369 registers. With every
flop counted at its scan twin, the cells take 4,655.7 um2 and the macros
8,426.9 um2, so the floorplan starts at 67.7% of the core. After placement,
repair and the spare cells the cells take 4,986.0 um2 and the placed
utilization is 69.4%. The routed layout, with its tree, hold buffers and
repairs, is at 73.1%. The own outline check prints all three figures and
holds the final figure to at least 66%, the part's least placed utilization
(the released parts keep their floor of 52%); its case, with half the cells
taken out (58.3%), fails. Release 1.3 was at 55.6% on its routed layout.

Floorplan
---------

The macro arrangement is release 1.3's: the eight macros in one row on the
south edge, the back-pointer banks stacked two high in two columns facing a
channel, then the four table ways as two mirrored pairs with their pin edges
facing a channel. The row needs 159.7 um at the released floorplan's
narrowest channels (18.36 um). The core gives 17.4 um more, which the
floorplan script shares among the three channels on the 0.432 um step, so
each channel is 23.89 um between the macro edges (32.10 um in release 1.3).
The halo is 1.08 um round every macro, which leaves 21.7 um of each channel
for cells.

The table ways are 84 um tall, so the corridor north of them runs from the
halo at 87.2 um to the core top at 111.2 um, 24.0 um against 39.7 um in
release 1.3. The back-pointer columns stand 86.2 um tall with their gap.

Channel tracks
~~~~~~~~~~~~~~

Each table way has 266 signal pins on its pin edge, all on M4: 128 read data
outputs, 128 write data inputs, eight address bits, the chip enable and the
write enable. A pair's channel meets 532 of them, one pin every 0.288 um down
each 84 um edge. Every way has its own write multiplexer and capture
registers in its channel, so each of these nets turns north in the channel
and crosses the line at the top of the ways, to the match, rate and write
logic in the corridor.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Tracks in 23.89 um
     - Free after straps
   * - M3
     - vertical
     - 0.036 um
     - 663
     - 663
   * - M5
     - vertical
     - 0.048 um
     - 497
     - 470
   * - M2
     - horizontal
     - 7 a row
     - 7 in each 0.270 um row
     - along the pin edges
   * - M4
     - horizontal
     - 0.048 um
     - 6 in each 0.288 um pin step
     - along the pin edges

The M5 straps (a VDD and a VSS strap 0.12 um wide every 5.4 um) take about six
of every 112 M5 tracks. So 1,133 vertical tracks cross the top of a channel for 532
nets, 47% of them, or 63% of the 75% that the router's layer adjustment
leaves. Along a pin edge, each 0.288 um pin step has six M4 and about seven
M2 tracks for the two facing pins of that step. The back-pointer channel
meets the 138 signal pins of each of its four banks, 552 in all, on the same
width.

Pins
~~~~

The pins come from release 1.3's final layout by ``scripts/scale_pins.py``.
On each edge the pins keep their order, and each place along the edge is
scaled from the earlier band into the new one and snapped to a track of its
layer. Where scaling brings two pins closer than the closest pair of the
earlier edge (0.096 um, two M4 or M5 tracks), they are pushed apart to that
pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Release 1.3
     - Compact part
   * - west, ingress
     - 99
     - M4
     - 93.036 to 125.004 um
     - 92.076 to 109.356 um
   * - east, egress
     - 46
     - M4
     - 93.036 to 97.356 um
     - 92.076 to 96.396 um
   * - north, the rest
     - 128
     - M5
     - 4.044 to 202.380 um
     - 3.804 to 177.612 um

The west and east bands run from 4 um above the macros (91 um) to 4 um below
the top, as in the floorplan's pin regions, and scale by 0.540. The north
band is the core's width, scaled by 0.876, which keeps each scan chain's pins
in its seventh of the edge and the clock pins at the middle. The egress pins
stand at the earlier pitch and keep it.

Power grid
~~~~~~~~~~

The grid keeps its structure, widths and pitches: M1 and M2 rails, M5 straps
every 5.4 um that also reach the macros' M4 supply pins, M6 straps every
10.8 um and M7 straps every 21.6 um to the die edges as the block's supply
pins. On this outline that is 33 pairs of M5 straps, 10 VDD and 11 VSS straps
on M6 and 9 pairs on M7. They take 7.1% of the M6 and 6.4% of the M7 tracks
(own check), within the quarter allowed. IR drop is judged with the same
macro powers (3 mW and 2 mW) in the smaller area.

Spare cells
~~~~~~~~~~~

Release 1.3's 24 um grid would leave about 21 groups here. The part's grid
takes a pitch of 20 um and seven rows, so that a row lies in the corridor
just above the macros as well as one near the top. Columns stand on the three
channel middles and evenly between them, 19.87 um apart, nine in all, and the
rows 15.58 um apart. Grid points on a macro or its halo are left out, which
leaves 31 groups of release 1.3's 16 cells: 496 cells, 1.75% of the
instances after placement. Every standard cell of the routed layout lies
within 16.1 um of a group. The group names are those of this grid and differ
from release 1.3's.

Trial at placement and global route
-----------------------------------

The floorplan was judged at global placement and global route before detailed
routing (run ``compact-trial``). Placement at the default density of 0.62
reached +140.7 ps of setup at SS with 5% OCV and 30 ps of uncertainty, on
placement wires with ideal clocks, and after the tree +101.8 ps. The global
route left no edge short of tracks. 18 gcell edges on M6 use one track more
than the 75% that the layer adjustment leaves. All of them lie over the
south end of way 1's pin edge (x 102 to 105 um, y 5 to 24 um), where read
data of the eastern pair reaches gates that placement put in the western
pair's channel. With the first spare grid of six rows (24 groups) the same
place had 5 such edges. Setup after global route was +65.3 ps. Detailed
routing then finished with no violation.

Floorplan check
---------------

``make check-floorplan`` in the part's settings holds the aspect ratio to 1.6
within 1%, the channels to 23 to 25 um and the placed utilization to 66 to
76%. The released parts keep 28 to 34 um and 50 to 65%. The check fails on a
turned macro, and ``make compact-floorplan-case`` shows that the part's placed
layout fails the released ranges.
