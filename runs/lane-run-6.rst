.. ==============================================================================
.. lane-run-6.rst  The lane with its channel crossings moved out
.. ==============================================================================

============================================
Run lane-run-6: Channel Crossings and Repair
============================================

1 Cause
=======

In lane-run-5 the worst setup path (-2.60 ns at sign-off) ran from a
channel's capture register through a gate of the bank select to a window
register, and its slowest stage was a ``sg13g2_o21ai_1`` driving 0.45 pF.
The net behind it had a bounding box of 5 by 204 um but was routed over
2,224 um, 1,477 um of it on Metal3. Across the routed lane, 83 nets of at
most three pins were routed more than 500 um longer than their bounding
box. Two causes were found.

- Cells that synthesis shares between two channels, such as the inverter of
  a write-data bit that feeds the mouth multiplexers of channels A and B,
  were placed over the macros between those channels and then joined the
  nearer channel. Their net to the other channel then had to pass round the
  banks, which leave no vertical layer free, for about 2 mm.
- The repair stage buffered long nets on parasitics extracted before its
  edits, and the rerouted nets detoured again, so each round gained little.
  The flow's repair after global routing, which sees the global router's
  detours, had been skipped since lane-grt-3 for an overflow that the pin
  plan of lane-run-5 removed.

2 Changes
=========

The run was built from synthesis with the following changes.

================================  ==============================================
Change                            Where
================================  ==============================================
Cells joining two channels        flow/scripts/channel_members.tcl, after global
moved just east of the column     placement and before each legalisation
Repeaters on wires over 500 um    flow/scripts/place_repair.tcl
Slew and capacitance margins      flow/lane/config.mk, 20% each
Repair after global routing       flow/lane/config.mk, with the 10% most
                                  critical nets first in the router
Strong buffers on repaired        flow/scripts/clock_buffers.tcl, after the
clock nets                        gate drivers' clock net repair
================================  ==============================================

The first change moved 162 cells out of the column. The repair after global
routing took setup from -1.12 to -0.21 ns (with its 0.1 ns margin) on the
global route's parasitics and added 243 hold buffers.

3 Placement and Routing
=======================

The following table compares the run with lane-run-5.

====================================  ==============  ==============
Figure                                lane-run-5      lane-run-6
====================================  ==============  ==============
Utilisation entering placement        54.8%           54.6%
Logic region density                  69.4%           71.1%
Global-route overflow                 0               0 (2 edges after
                                                      the repair)
Router markers, last pass             0 (8 passes)    1 (8 passes)
Routed length over bounding boxes     1.19            1.22
Nets detoured by more than 500 um     83              218
====================================  ==============  ==============

The detours did not fall. Most of the 218 nets run north and south beside
the east edge, between the input buffers of the ``nbr_`` pins (y = 10 to
330 um) and the registers of lane control that they feed, which the placer
put at y = 500 to 580 um. The vertical tracks of that strip are taken, and
the router goes round. The registers of the seam exchange need a place
beside their pins before the next build.

4 Repair Stage
==============

The stage read the routed database with its extracted parasitics. A first
try with one repair round, on the stage's own extraction (slow corner,
nominal extraction), went as follows.

=====================================  ==========  ==========  ==============
Step                                   Setup, ns   TNS, ns     Slew, cap
=====================================  ==========  ==========  ==============
Routed, extracted                      -1.60       -508.8      71, 18
Round 1, after repair                  -0.22       -115.4      54, 6
Round 1, routed and extracted          -2.32       -829.4      183, 101
=====================================  ==========  ==========  ==============

The round made the lane worse, so the stage now runs no repair round (only
the antenna rounds and fill). The same try upsized the 403 output port
buffers to ``sg13g2_buf_8`` for the top's long wires, but six found no room
at the pin edge and every one took its old master back. Its second antenna
round then stopped in the global router (ODB-0269, while it wrote its
congestion report), which the stage no longer asks for.

The stage of record ran no repair round. Its first antenna round put 480
diodes beside the gates of 252 nets and swapped 21 weak clock buffers for
``sg13g2_buf_16``; the second took the last two nets, and its route ended
with no marker.

5 Sign-off
==========

``signoff`` judged the run with every check but drc and the bench group
(design, bench, coverage, mutants), whose RTL has not changed since commit
4b29da6. Twenty checks passed, among them routing, lvs, equiv, rtl, gatesim
(24 of 24), power (61.7 mW on the workload) and ir (0.06% on either rail).
The antenna check found no net over the ratio and failed only on its
pending row, which is now removed. The open checks follow.

==============  ==========================================================
Check           Figure
==============  ==========================================================
slack           setup -2.51 ns on 2,044 endpoints (TNS -832 ns), from
                ``u_ref_store/tag_select`` to the window registers;
                recovery -0.56 ns from ``rst_n``; hold -0.85 ns (slow)
                and -0.58 ns (fast) on 12 to 22 scan data pins
electrical      112 slew and 27 capacitance misses at the slow corner
clocks          port-register skew 1.64 ns (37 registers), one clock pin
                at 213 ps slew at the typical corner
==============  ==========================================================

The hold misses are new. The clock buffers that the first antenna round
strengthened had been weak through the hold repair after global routing,
so the branches behind them became earlier after that repair. The flow now
strengthens them right after the gate drivers' clock net repair, before the
tree is balanced, and the repair stage does it ahead of its repair in a
round.

6 Hold Round
============

Run lane-run-7 repeated the repair stage from the same routed database with
one round narrowed to hold repair (``ECO_REPAIR_STEPS = hold``), the clock
buffers strengthened ahead of it. The round rerouted 1,002 nets, and setup
on the stage's own extraction fell from -1.60 to -2.82 ns (TNS -508.8 to
-680.2 ns, slew misses 71 to 218), as the rerouted nets detoured along the
east edge again. The run was stopped before sign-off and is not adopted,
so the hold misses of lane-run-6 stay open.
