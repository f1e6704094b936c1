.. ==============================================================================
.. top-run-17.rst  The revised top through repair and sign-off
.. ==============================================================================

=========================================
Run top-run-17: Repair Stage and Sign-off
=========================================

1 Run
=====

Run top-run-17 built the top from synthesis to detailed routing on the
tree-stage abstract of lane-run-6, with the flow constraints of
top-run-16 and ``scan_en``'s setup into ``sen_clk`` and ``cfg_clk`` left
out. Since the tree-stage abstract's obstructions start 4.8 um inside the
lane's west edge and a routed lane's start nearer to it, the run read a
copy whose obstructions start at 0.335 um (those of lane-run-5's final
abstract), which covers the final lane's (3.215 um). That copy was made by
hand, and no committed target builds it, so the run cannot be rebuilt as
it stands; the next top run is to read the final abstract. The repair stage
(``make top-eco``) then ran on the routed top, and the report and GDS
stages on the final views of lane-run-6.

2 Placement to Routing
======================

The flow constraints removed the paths that no repair could meet, and
setup at global routing came to -1.62 ns, on a 32-bit counter of the
register port fed from the output merge.

=============================  ==============  ==============  ==============
Figure                         top-run-15      top-run-16      top-run-17
=============================  ==============  ==============  ==============
WNS at global route            -4.05 ns        -4.10 ns        -1.62 ns
TNS at global route            -13,674 ns      -3,264 ns       -172 ns
Global-route overflow          0               0               0
Router markers, last pass      161             n/a             18
=============================  ==============  ==============  ==============

The tree put the lanes' clock pins at 2.42 to 2.46 ns and the top's sinks
at a mean of 5.42 ns, so the insertion delay through both levels stays
above 5.1 ns.

3 Repair Stage
==============

Each step ran in a session of its own with one corner loaded. The first
route stopped on pins without an access point on nets the edit had not
touched (DRT-1231), so every signal net lost its wires and the whole top
was routed again (25 minutes at four threads), ending with two markers.

=====================================  ==========  ==========  ==========
Step                                   Setup, ns   TNS, ns     Hold, ns
=====================================  ==========  ==========  ==========
Routed, extracted                      -1.60       -29.85      +0.13
After setup repair                     -0.49       -1.95       +0.13
Routed again, extracted                -0.54       -2.93       -0.03
=====================================  ==========  ==========  ==========

Its antenna step took 662 nets over the ratio to 163. The whole reroute
left 257 nets without wires, among them the two scan ports that the stage
had buffered and nets from the lanes' pins to the top's cells. The router
reported no marker on them, since it had no guide for them; why the
incremental global route left them out was not found.

4 Sign-off
==========

``signoff`` judged the run with every check but drc and the bench group,
with the final views of lane-run-6. Fourteen checks passed, among them
equiv, rtl, gatesim, crossings, structure, sdc, constrained, exceptions and
power (25.0 mW for the top's own cells). The goals check had no bench
figure to read in a run without the bench. The others follow.

==============  ==========================================================
Check           Figure
==============  ==========================================================
slack           setup -2.49 ns on 340 endpoints (TNS -93.5 ns), from the
                seam registers into the lanes' ``nbr_ret_data`` pins; hold
                -0.058 ns on three lane inputs at the fast corner
electrical      109 slew, 64 capacitance and 3 fanout misses at the slow
                corner
clocks          five clock pins at up to 178 ps slew (typical corner)
antenna         163 nets over the ratio
routing         257 nets without wires, two router markers
parasitics      the same 257 nets without parasitics
lvs             the same 257 nets as opens
ir              VDD 2.68% against the top's 2.0% share, in the west part
                of the west-to-east arm
macros          the lane's obstructions in the layout are wider than in the
                final abstract (section 1)
levels          the lane's own whole run has not passed
==============  ==========================================================

The stage's route now starts from a fresh global route once every net has
lost its wires. A second try of the route from the stage's stopped
database, made that way, was stopped in detailed routing for time (7,540
markers after its third pass), so whether it routes the 257 nets is not
yet known.
