.. ==============================================================================
.. top-run-19.rst  The top on lane-run-8, routed whole in its repair stage
.. ==============================================================================

=======================================
Run top-run-19: The Top on lane-run-8
=======================================

1 Run
=====

Run top-run-19 built the top from synthesis on the final views of
lane-run-8 (``make lane-abstract LANE_ABSTRACT_SOURCE=6_final`` on that
run), with the flow of top-run-18 and the following changes.

================================  ==============================================
Change                            Where
================================  ==============================================
Bound on ``rst_n``: the period    constraints/top_func.sdc
plus the mean clock arrival
Whole route from a fresh global   flow/scripts/top_eco.tcl (ECO_ROUTE_WHOLE)
route from the repair stage's
first try
Antennas of that global route     flow/scripts/top_eco.tcl (ECO_ROUTE_ANTENNA)
repaired before detailed routing
Ten router passes, setup margin   flow/top/config.mk (ECO_ROUTE_END_ITERATION,
of 0.3 ns, six threads            ECO_SETUP_MARGIN, ECO_THREADS)
================================  ==============================================

The flow ran at eight threads through detailed routing, and the repair
stage (``make top-eco``) at six.

2 Placement to Routing
======================

The tree stage's repair left setup at -1.48 ns on the scan enable into
``u_lane2``, which the functional mode holds at 0, and added 267 hold
buffers. The flow's detailed route ended its fifth pass with 64 markers.

3 Repair Stage
==============

=====================================  ==========  ==========  ==========
Step                                   Setup, ns   TNS, ns     Hold, ns
=====================================  ==========  ==========  ==========
Routed, extracted                      -0.52       -3.39       +0.01
After setup repair                     -0.08       -0.08       +0.17
Routed again, extracted                -0.17       -2.15       +0.04
=====================================  ==========  ==========  ==========

Setup is read at the slow corner and hold at the fast corner, on the
stage's own nominal extraction. The antenna step put 1,746 diodes on 630
nets. The route then took every wire off (39,325 nets) and routed the
whole top from a fresh global route, whose antennas took 442 diodes on 245
nets before detailed routing. The router's passes left 21,815, 8,643,
7,342, 268, 102, 62, 1, 1 and 0 markers, in 1,150 s at six threads, and
128 nets were over the antenna ratio after it (256 in top-run-18).

4 Sign-off
==========

``signoff`` judged the run with every check but drc and the bench group,
with the final views of lane-run-8, and recorded its figures in
runs/signoff.csv. Fourteen checks passed, among them equiv, rtl, gatesim
(24 of 24), crossings, structure, placement, grid, corners, sdc,
constrained, exceptions and power (24.8 mW for the top's own cells). Five
more found nothing to fail and failed only on their pending rows, which are
now removed: routing (every net routed, no marker, open or short),
parasitics, macros, clocks and ir.

==============  ==========================================================
Check           Figure
==============  ==========================================================
slack           setup -0.71 ns on 94 endpoints (TNS -22.2 ns), from
                ``u_solver/total_valid`` to ``u_frame_control``'s frame
                time registers; recovery -0.074 ns on one register, from
                the reset synchronizer to ``cmp_sof``; hold met
                (+0.045 ns)
electrical      76 slew, 32 capacitance and 1 fanout misses at the slow
                corner (worst 852 fF at ``u_fs_rx/ref_data[22]``)
antenna         128 nets over the ratio
lvs             every net and pin matches; the inside of the lane is not
                judged while the lane has no whole passing run
levels          the lane has no whole passing run
goals           no bench figures in a run without the bench (the die
                area's goal passed)
==============  ==========================================================

A run of the bench and goals alone at commit 464ea1e (RTL unchanged since
4b29da6) passed the bench at both levels (17 and 15 items) and the top's
bench goals (frame time 14,884 cycles, reference-read latency 4 cycles);
its goals check failed only on the die area, which that run does not
measure. The goals check has so not passed whole in one run.

Against top-run-18 setup went from -1.25 to -0.71 ns, the router's
markers and shorts from 139 and 37 to none, and the antenna nets from 256
to 128. The recovery miss left is inside the top: the synchronizer's
output reaches ``cmp_sof`` at the east edge 74 ps late.

5 Other Checks
==============

``make scan-shift`` shifted 38 of 38 chains on the routed netlists of
top-run-19 and lane-run-8, and 8 of 8 on lane-run-8 alone.

``make flat-timing`` read the signed-off netlists of both levels with the
flows' own parasitics (the kit's nominal extraction, since the sign-off's
corner files are named by their full corner):

=========  ==========  ==========  ==============  ===========
Corner     Setup, ns   Hold, ns    Insertion, ns   Skew, ns
=========  ==========  ==========  ==============  ===========
slow       -1.216      -0.054      5.486           1.225
fast       +3.415      -0.018      2.472           0.510
=========  ==========  ==========  ==============  ===========

Insertion and skew fail at the slow corner (limits 5.1 and 0.7 ns), both
latest at ``u_lane1/u_control/wr_word[3]``, a lane port register that
lane-run-8's sign-off also finds 0.78 ns after the lane's mean. The shift
mode reads setup +7.764 ns and the same hold as the functional mode.

``make power-ratio`` ran ``signoff``'s power check on each level's final
netlist in the workload's full-load window (214,243 to 680,688 ns) and its
idle window (685,332 to 1,169,980 ns), every pin annotated. The standard
cells of a lane took 105.9 mW and 0.18 mW, those of the top 33.3 mW and
16.1 mW, so the four lanes and the top took 457.0 mW at full load and
16.8 mW idle: 3.7%, against 15%.

``make antenna-strict`` ran the kit's antenna deck, with a gate counted as
protected only by a diode on its own net's shapes, on the top's GDS in
about 40 minutes. It found 1,954 markers of the cumulative rule on Metal2
to TopMetal2 (415 on Metal4): 1,902 in the top cell, all inside the
outline of ``u_lane2``, and 52 in the lane's own cell. The lane's own
antenna check and the kit's deck in its drc find none in the lane, and
no marker of the top cell lies in the other three lanes; the cause was
not found.

6 Second Round, Stopped
=======================

A second repair round was tried on top-run-19's final database with
sign-off's parasitics (``make top-eco`` with ``TOP_ECO_HOME`` on a copy
and ``ECO_DATABASE`` naming 6_final.odb). Its hold step stopped in
``repair_timing`` with EST-0104 (inconsistent parasitics state). The
stage had only run on the routed database before fill; the cause was not
looked into, and the round was not pursued.
