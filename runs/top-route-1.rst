.. ==============================================================================
.. top-route-1.rst  Top placed within 5%; global routing overflows the centre
.. ==============================================================================

===============================================
Runs top-place-8 to top-grt-1: Top to Routing
===============================================

1 Placement and Tree
====================

Run top-place-8 placed the top of commit e12bbd0 with the 300 um arm and the
solver fenced east of the lanes' pins. Its tree followed in top-cts-1, with
the lanes' clock pins aligned to the top's sinks (flow/scripts/top_clock.tcl).
The following table gives the slow-corner figures from placement parasitics.
At the tree, ``scan_en`` and ``test_mode`` are held at 0, as sign-off holds
them in functional mode.

==================================  ==============  ==============
Figure                              top-place-8     top-cts-1
==================================  ==============  ==============
Worst setup slack                   -0.35 ns        -0.31 ns
Total negative slack                -0.7 ns         -7.1 ns
Worst hold slack, fast corner       n/a             +0.05 ns
Lane clock pins                     ideal           1.73 to 1.81 ns
Top sinks, mean arrival             ideal           4.36 ns
==================================  ==============  ==============

The placed top meets the placement target of -0.43 ns. Its worst path runs
from ``scan_en`` into the lanes; the worst functional paths are the solver's
pivot compare into ``prev_det``. The four lane pins lead the top's mean sink
arrival by 2.55 to 2.64 ns, against the lane's own 2.58 ns.

2 Global Route
==============

The global route of top-cts-1 (top-grt-1) overflowed at the centre of the
spine, where the 3,676 pins of the four lanes sit within 440 um of the two
arms' crossing. The lanes' abstract blocks Metal1 to Metal5 over the whole
lane, and the top routes no signal above Metal5, so every one of those nets
runs inside the 300 um and 60 um arms. The following table gives the first
route with the router's default number of passes, for two sets of layer
adjustments.

===================  ==========================  ==========================
Layer                Overflow, adjustments 0.3,  Overflow, adjustments
                     0.25, 0.1, 0.1              0.65, 0.5, 0.15, 0.15
===================  ==========================  ==========================
Metal2               21,049                      32,257
Metal3               29,808                      36,558
Metal4               3,816                       10,810
Metal5               5,643                       17,714
Total                60,316                      97,339
===================  ==========================  ==========================

The congested cells lie between x = 1,400 and 2,200 um and y = 1,200 and
2,000 um, that is, at the crossing and along the lanes' pin edges. This is
the risk of the design review's DR-6, now measured. The arms were widened
to 500 um (west to east) and 200 um (south to north) for the next run; a
wider spread of the lanes' pins along their south edges would relieve the
crossing further, but needs the lane placed again.
