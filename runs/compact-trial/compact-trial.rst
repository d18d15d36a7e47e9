Run compact-trial: the compact floorplan at placement and global route
=====================================================================

The compact part's floorplan (release 1.3's macro row in the 177.120 x
109.080 um core, channels of 23.89 um, pins scaled from release 1.3's final
layout) was taken through placement, the clock tree and global route by
``make compact-make COMPACT_GOAL="build/compact/flow/5_1_grt.odb
check-floorplan check-floorplan-case"`` on the part's settings, before any
detailed routing. The first pass used the spare grid of the pitch alone (20
um, six rows, 24 groups), the second added a seventh row (31 groups), which
the part keeps. The layout scripts were those of commit 79caf84.

::

   outline: cells 4655.7 um2, macros 8426.9 um2, core 177.120 x 109.080 um, 67.7% full
   spares: 31 groups on 9 columns and 7 rows at 19.87 x 15.58 um, 32 points on macros left out
   figure utilization 69.3% (cells 4971.2 um2, macros 8426.9 um2)      (first pass)
   figure channel ... 23.89 um                                          (all three)
   corner SS: setup 101.8 hold 21.3                                     (after the tree)
   summary 5_1_grt: wns 0.0 tns 0.0 hold 17.9 area 13964.0 overflow 18 short 0
   [INFO GRT-9011] Tightest area (100.3, 78.7) (102.6, 80.9) um: 96% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - Figure
     - Six spare rows
     - Seven spare rows
   * - spare groups, cells
     - 24, 384 (1.36%)
     - 31, 496 (1.75%)
   * - placed utilization
     - 69.3%
     - 69.4%
   * - setup at SS after placement (ideal clocks)
     - not read
     - +140.7 ps
   * - setup at SS after global route
     - not read
     - +65.3 ps
   * - gcell edges over the adjusted capacity, all on M6
     - 5
     - 18
   * - gcell edges short of tracks
     - 0
     - 0

Setup is at SS with 5% OCV on cells and wires and 30 ps of uncertainty, and
the worst path after placement is +140.7 ps (release 1.3: +106.1 ps after
global route, against +65.3 ps here). The first pass's setup figures were
overwritten by the second before they were read. The picture after placement (``placed.png``) shows the
cells filling the three channels to the south edge and the 24 um corridor.

Every edge over the adjusted capacity lies on M6 over the south end of way
1's pin edge (x 102 to 105 um, y 5 to 24 um). Its nets are read data of ways
0, 1 and 2 and their buffers. Placement put some of the gates that take way 2's
read data into the western pair's channel, so those nets cross way 1 on M6,
where the router keeps a quarter of the tracks in reserve. Release 1.3 has one
such edge at the same place of its layout. No edge is short of real tracks,
which is the flow's condition for detailed routing, and setup was within 2%
of the period, so the layout went on to detailed routing, which ended with no
violation (run ``compact-1.4``). The 18 edges over the reserve were not
removed. A region that keeps each way's read gates in its own channel was
not tried.
