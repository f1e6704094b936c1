.. ==============================================================================
.. top-run-18.rst  The top on the final lane abstract, rows cut at the lanes
.. ==============================================================================

==========================================
Run top-run-18: On the Final Lane Abstract
==========================================

1 Run
=====

Run top-run-18 built the top from synthesis on the final abstract of
lane-run-6 (the views that ``make lane-abstract LANE_ABSTRACT_SOURCE=6_final``
writes), so that the layout holds the lane as sign-off reads it. Beside it,
the rows within 1.3 um of a lane's north or south edge were cut: in
top-run-17 the first row above each south lane had its VDD rail 1.04 um
from the lane's edge, where the grid put no via stack, and that rail alone
gave the 2.68% drop (every other rail dropped under 0.1%). The repair
stage (``make top-eco``) then ran, and sign-off judged the result with
every check but drc and the bench group.

2 Placement to Routing
======================

The tree stage's repair left setup at -2.33 ns on the scan enable into
``u_lane2``, which the functional mode holds at 0. The flow's detailed
route ended its fifth pass with 119 markers.

3 Repair Stage
==============

=====================================  ==========  ==========  ==========
Step                                   Setup, ns   TNS, ns     Hold, ns
=====================================  ==========  ==========  ==========
Routed, extracted                      -0.71       -20.17      -0.00
After setup repair                     -0.34       -0.80       +0.22
Routed again, extracted                -0.57       -4.52       +0.05
=====================================  ==========  ==========  ==========

Setup is read at the slow corner and hold at the fast corner, on the
stage's own nominal extraction. The antenna step put 1,714 diodes on 631
nets. Its incremental route stopped after 389 s on a pin without an access
point (DRT-1231, on ``merge_data[26]``), which the edit had not touched,
and the whole top was then routed again from a fresh global route in
1,620 s: every net was routed, and five passes left 147 markers (391, 171
and 147 after the fourth to sixth). Since the antenna step's diodes had
been placed for the old wires, 256 nets were over the ratio after that
route.

4 Sign-off
==========

Fourteen checks passed, among them equiv, rtl, gatesim (24 of 24),
crossings, structure, placement, grid, corners, sdc, constrained,
exceptions and power. Four more found nothing to fail and failed only on
their pending rows from top-run-17: parasitics (every loaded net
annotated), macros (the layout's lane is the final abstract), clocks
(clock slew 139 ps, port skew 0.29 ns) and ir (VDD 0.63%, VSS 0.11%).

==============  ==========================================================
Check           Figure
==============  ==========================================================
slack           setup -1.25 ns on 218 endpoints (TNS -56.1 ns), from
                ``u_solver/step[3]`` to ``u_solver/clear`` through
                ``sg13g2_buf_1`` fanout buffers; recovery -0.38 ns from
                ``rst_n`` to the reset synchronizer; hold met (+0.048 ns)
electrical      98 slew, 36 capacitance and 1 fanout misses at the slow
                corner (worst 879.5 fF at ``u_fs_rx/ref_data[21]``)
antenna         256 nets over the ratio
routing         every net routed; 139 rule markers and 37 shorts, nearly
                all beside lane 0's seam pins (x = 1,841 to 1,867 um,
                y = 2,186 to 2,231 um)
lvs             8 shorts, the same places
levels          the lane has no whole passing run
goals           no bench figures in a run without the bench
record          the figures differ from runs/signoff.csv, which holds
                top-run-13's
==============  ==========================================================

The recovery miss has the lane's cause: the reset's input delay counts
from the tree's mean arrival and ``-ignore_clock_latency`` drops the
capture side's. The top's bound on ``rst_n`` is now the period plus the
mean arrival. The repair stage now routes the whole top from the start,
repairs the fresh global route's antennas before detailed routing, and
gives the router ten passes, with a setup margin of 0.3 ns.
