.. ==============================================================================
.. top-run-12.rst  The top again from synthesis, routed in five passes
.. ==============================================================================

=====================================
Run top-run-12: Top from Synthesis
=====================================

1 Inputs
========

The top's earlier physical runs predate commit b630734, whose RTL change
resets the clock enables to 1, so the top was built again from synthesis
on that RTL, with the flow of commits d98d1d4 and 14b8741, at 8 threads.
It reads the lane's views written from the routed lane, one corner a
session, from an SDC without driving cells (``make lane-abstract``). The
lanes' clock pins lead the top's sinks by 2.30 ns, the routed lane's mean
clock arrival at the slow corner in the sign-off of run lane-eco-2.

Synthesis, floorplan, placement and the tree were made first with the views
of lane-eco-2. When the views were written again from lane-eco-3, the flow
began the top again from synthesis, since its stages depend on the Liberty
files. That rerun was stopped, and the routing stages were run from the
global route already made (``make -f $FLOW_HOME/Makefile ... do-5_2_route
... do-finish do-gds``). The lane's pins and blockages are the same in both
views; only the lane's timing arcs differ.

2 Placement, Tree and Global Route
==================================

After the tree the top holds 35,236 standard cells, 253 of them hold
buffers, and the four lanes. The flow's own figures at global route, with
``scan_en`` and ``test_mode`` free (sign-off holds them in functional mode),
are setup -3.27 ns and hold -0.07 ns; the worst setup path runs from
``test_mode`` to the reset pin of a ``sen_clk`` register, which functional
mode does not time, so these are not the top's slack.

Global routing with thirty passes of its congestion loop had not ended after
65 minutes and still held 433 congested cells, and was stopped. With ten
passes, as in top-run-10, it ended in 8 minutes with 692 overflows:

===========  ==========
Layer        Overflow
===========  ==========
Metal2       85
Metal3       259
Metal4       42
Metal5       306
Total        692
===========  ==========

All 474 congested cells of the final congestion report lie between x =
1,519 and 2,354 um and y = 1,570 and 2,138 um, that is, at the crossing of
the two arms at the die's centre (1,940 um, 1,870 um). This is the
design review's DR-6 risk, measured again on this build.

3 Detailed Route
================

The first detailed route ran to its sixth end iteration in 52 minutes and
left 33,694, 19,034, 17,277, 7,423, 6,477, 5,988 and 5,843 markers; the
flow's antenna repair after it could not legalise two of its diodes
(DPL-0036) and the routed database was lost. That repair is now off
(``SKIP_ANTENNA_REPAIR_POST_DRT``), and the router stops at its fifth end
iteration.
