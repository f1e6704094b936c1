.. ==============================================================================
.. top-run-14.rst  The top's arms sized from global-route demand
.. ==============================================================================

=====================================================
Runs top-run-14 and top-run-15: Arms from Demand
=====================================================

1 Runs
======

Both runs built the top from synthesis with the revised RTL (38 scan ports,
the seam split by seam, the pipelined pivot test) on the tree-stage views of
lane-run-5, whose pins stand by data flow on the lanes' east and south
edges. They differ only in the arms. They were made from the working tree of
commit 11fc666 with five and six threads. Timing-driven global placement was
turned off in both, since its repair stopped on the core reset's net in the
first attempt of top-run-14 (RSZ-2008, "wire step options empty").

2 Global Route
==============

The following table gives the global routes.

=========================  ======================  ======================
Figure                     top-run-14              top-run-15
=========================  ======================  ======================
South-to-north arm         275.2 um                426.4 um
West-to-east arm           569.94 um               434.7 um
Die                        3,955.2 x 3,810.3 um    4,106.4 x 3,675.06 um
Overflow, Metal2 to 5      3,392, 678, 2,393, 108  0, 0, 0, 0
Overflow, total            6,571                   0
Wire length                4,893,458 um            5,073,127 um
=========================  ======================  ======================

In top-run-14 the overflow stood in the south-to-north arm at x = 1,800 to
2,200 um, in the 300 um north and south of the crossing where every lane's
seam pins meet the arm, and 1,447 of its vertical edges had no capacity at
all. The 1|2 seam's 568 nets pass through that stretch vertically while the
0|1 and 2|3 nets cross it horizontally to their pins. With 1,776 vertical
tracks in place of 1,146, top-run-15 routed globally with no overflow, and
the 434.7 um west-to-east arm, which no longer carries the seam, kept none
either. The arms of top-run-15 are kept.

3 Timing
========

After the tree both runs missed setup on resets: top-run-14 by 4.75 ns at
the recovery of ``u_sensor_rx/cap_data``, top-run-15 by 5.33 ns at
``u_sensor_rx/u_core_reset/sync_meta``, whose input comes from the core
reset's synchronised net across the die under an 8 ns crossing limit.
The core reset's tree spans the die, so the crossing taps it far from its
root. The cause is open: the next run must take the sensor's copy of the
core reset from the root of the tree. Hold met after repair (+0.05 ns).

4 Detailed Route
================

top-run-15 was routed in detail with six threads. The router's markers by
pass were 21,205, 8,899, 7,867, 359, 170 and 161 (123 shorts and 38 spacing
markers), all beside the seam pins of lanes 0 and 3 (x = 1,800 to 2,000 um,
y = 2,200 to 2,400 um, and x = 2,200 to 2,400 um, y = 1,400 to 1,600 um).
top-run-13 ended with 2,924 markers along every lane's pin edge. The layout
picture shows that the north end of the south-to-north arm, about 900 um
long, carries only the scan nets, and the east end of the west-to-east arm
little logic, so both count as plain channels over 30 um. The run has not
been taken through repair, the report stage or sign-off.
