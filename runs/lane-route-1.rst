.. ==============================================================================
.. lane-route-1.rst  Lane placed again, tree, global and detailed route
.. ==============================================================================

=========================================================
Runs lane-place-4 to lane-route-3: Lane to Routing
=========================================================

1 Placement and Tree
====================

Run lane-place-4 placed the lane with the reference write FIFO cut by bit
between channels A and B, which left 45 nets between the two channels where
the cut by entry had left 1,763 (runs/lane-cts-7.rst). The floorplan check
(``make lane-check``) gave the following figures, and lane-cts-8 built the
tree on it.

==================================  ==============  ==============
Figure                              lane-place-4    lane-cts-8
==================================  ==============  ==============
Starting utilisation                51.4%           n/a
Logic region density                57.8%           n/a
Worst setup slack, slow corner      -0.32 ns        +0.10 ns
Worst hold slack, fast corner       n/a             -0.02 ns
Flop clock arrival, slow corner     ideal           2.33 to 2.87 ns
Flop clock arrival, fast corner     ideal           1.23 to 1.66 ns
SRAM clock arrival, slow corner     ideal           2.51 to 2.87 ns
Delay cells at macro inputs         n/a             149 on 99 of 1,420 pins
==================================  ==============  ==============

The slacks are from placement parasitics. The branch means after balancing
lay between 2.54 and 2.60 ns. The flow's own repair at the tree used both
corners and a hold margin of 0.05 ns, and added 576 hold buffers.

2 Global Route
==============

Global routing took six runs to settle.

- lane-grt-2 ended with 221 overflows at the lane's pin edge, x = 1,360 to
  1,600 um on Metal4, where about 900 pins share 440 um of the south edge.
  The router is allowed to end so (``-allow_congestion``), and the detailed
  router is left to clear them.
- lane-grt-3 and lane-grt-5 were stopped after over ten minutes in the
  flow's incremental reroutes after its repair and its antenna repair,
  which do not take the allowance. Both repairs are skipped after global
  routing (the tree stage's repair stands, and the detailed router repairs
  antennas), and a hook gives the incremental reroutes the allowance.
- lane-grt-6 ran five passes of the congestion loop in place of thirty and
  left 1,569 more overflows over banks 1 and 2. Detailed routing (run
  lane-route-1, stopped after six passes) then ran those nets across the
  banks on Metal4, shorting them to the arrays: 1,100 of its 2,483 markers.
- lane-grt-8 ran the full loop, with a routing blockage on Metal2 to Metal4
  over each SRAM but its pin edge, and ended with the same 221 overflows at
  the pin edge.

3 Detailed Route and Layout
===========================

Run lane-route-3 reached 63 markers in twelve passes, but the antenna repair
after it placed 255 diodes partly in the channels, outside any fence, where
the legaliser could not place them (DPL-0036), and the routed database was
lost. Run lane-route-4 routed lane-grt-8 again at 14 threads, with eight
passes and no antenna repair, and went on through fill and GDS. The
router's markers per pass follow.

.. code-block:: text

   pass      0      1      2    ...    5      6      7
   markers  23,984  5,130  4,820       323    313    267

The 267 markers that remain are 203 shorts and 64 spacing violations, all
on the south edge between x = 1,300 and 1,600 um, where the global route
left its 221 overflows among the lane's pins. They stand in the routing
check. Antennas are not repaired. The routed layout follows, with the macro
column on the west and the pins on the south edge near the south-east
corner.

.. image:: ../doc/images/lane_routed.png

The final database holds 646 hold cells, 149 of them on 99 of the 1,420
SRAM input pins, the same as after the tree. The scan shift script passes
all four chains on the routed netlist (2,143, 2,143, 2,143 and 2,141 flops),
each over the 1,200 limit as listed.
