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
runs inside the 300 um and 60 um arms. The following table gives the first route with two passes of the
router's congestion loop, for two sets of layer adjustments on Metal2 to
Metal5, and then for the widened arms.

===================  ==================  ==================  ==================
Layer                300 um arm,         300 um arm,         500 and 200 um
                     0.3, 0.25, 0.1,     0.15, 0.1, 0.05,    arms, 0.3, 0.25,
                     0.1                 0.05                0.1, 0.1
===================  ==================  ==================  ==================
Metal2               32,257              21,049              110
Metal3               36,558              29,808              658
Metal4               10,810              3,816               29
Metal5               17,714              5,643               786
Total                97,339              60,316              1,583
===================  ==================  ==================  ==================

The congested cells of the 300 um arm lay between x = 1,400 and 2,200 um
and y = 1,200 and 2,000 um, that is, at the crossing and along the lanes'
pin edges. This is the risk of the design review's DR-6, now measured. With
the arms widened to 500 um (west to east) and 200 um (south to north), run
top-place-9 and its tree (top-cts-2) leave 1,583 overflows, which the
router's further passes and the detailed router are left to clear. The
lane's adjustments (0.65, 0.5, 0.15, 0.15) gave 32,729 on the wider arms, so
the top keeps its own.

3 Run top-run-10
================

Run top-run-10 took the frozen RTL (commit e1a5ea3, with the lanes' sums
registered at the solver) through placement (top-place-10), the tree and
global routing on the widened arms, at four threads. The following table
gives its figures with ``scan_en`` and ``test_mode`` held at 0.

==================================  ==============  ==============
Figure                              Slow corner     Fast corner
==================================  ==============  ==============
Setup slack after placement         -0.11 ns        n/a
Setup slack at global route         -1.01 ns        +3.24 ns
Total negative slack, global route  -70.5 ns        0.0 ns
Hold slack at global route          +0.01 ns        -0.25 ns
Global route overflow               693 after ten passes of the loop
Lane clock pins ahead of the top    2.53 to 2.55 ns (target 2.58 ns)
==================================  ==============  ==============

The worst setup paths at global route end in the solver's divider
(``u_solver/u_divider/remainder``). Detailed routing started from 34,832
markers and had reached 17,822 after two passes, each taking about ten
minutes; at that rate its fifteen passes would not have ended within the
time left for sign-off, and the run was stopped. The top has therefore no
routed database, no GDS and no sign-off run yet.
