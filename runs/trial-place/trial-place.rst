Trial netlist through placement
===============================

Commit 3911549, ``INGRESS_DEPTH`` 16, ``make place`` on four threads. The run
took the whole RTL through synthesis at the slow corner, the floorplan, the
scan flop swap, taps and grid, global placement, scan stitching by location
and repair, with placement wire estimates and ideal clocks.

.. image:: placed.png

Synthesis gave 26,212 cells, 6,994 of them flip-flops, and 12,302 um2
including the macros. That is about half of the 50,000 instances that the
requirements estimate. No function was added or removed to move the count;
the queue depth was set to 20 afterwards as the allowed depth nearest the
estimate (26,615 cells at 20, 25,161 at 8).

The worst paths after repair lie in the share divider and the rate stage::

   Startpoint: u_share.third_divisor[7]$_DFF_P_
   Endpoint: u_share.quotient_q[0]$_DFF_P_
            33.4   slack (MET)
   Startpoint: u_table.match_record_q[22]$_DFF_P_
   Endpoint: u_rate.command_product_high_q[17]$_DFF_P_
            67.8   slack (MET)

The floorplan check passed::

   figure outline 199.908 x 125.010 um, aspect 1.599
   figure utilization 53.1% (cells 4841.2 um2, macros 8426.9 um2)
   figure slvt 3.8% of 31861 instances
   figure straps on M6 take 5.9% of its tracks
   figure straps on M7 take 5.6% of its tracks
   figure chain 7: 129 flops on clk_cfg

Setup at SS is met by 33 ps at placement (3% of the period), within the 5%
that the trial asked for. The divider fits with its four radix-4 stages, and
the rate loop has 68 ps in hand. Hold, the clock tree and extracted wires
were not part of this run. The outline above is the core's; the die adds a
2.16 um margin on each side, so its own ratio is 1.579.
