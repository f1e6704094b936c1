.. ==============================================================================
.. lane-run-8.rst  The lane routed again with Metal2 freed in the east
.. ==============================================================================

==========================================
Run lane-run-8: Metal2 in the East at 0.3
==========================================

1 Cause
=======

Three misses of lane-run-6 had causes that need no new placement.

- Setup (-2.51 ns). The worst path ends in a ``sg13g2_o21ai_1`` that drives
  0.42 pF with 6.3 ns of slew. Its net, ``u_ref_store/_04242_``, has a
  bounding box of 22 by 336 um in the east part of the logic region, but
  the global router sent it west to x = 936 um and back (its guides span
  x = 936 to 1,570 um). The east part, between the seam pins and the read
  path, has few vertical tracks: Metal2 kept 35% of its tracks for the
  global router everywhere (adjustment 0.65), so the vertical nets there
  went round.
- Recovery (-0.56 ns). The reset's input delay counts from the register
  nearest the lane's mean clock arrival, 3.07 ns in the report, while
  ``set_max_delay -ignore_clock_latency`` drops the capture side's
  arrival. The tree was left 8.695 - 3.07 - 3.5 = 2.1 ns, less the
  recovery time, where the real cycle gives it the period after the
  capture registers' own arrival.
- Hold (-0.85 ns). The repair stage strengthened 21 weak clock buffers
  after the hold repair after global routing.

2 Global-Route Trials
=====================

Each trial routed lane-run-6's tree stage globally, with the flow's
options and no repair, by ``flow/scripts/grt_trial.tcl`` at four threads.
Slack is at the slow corner on the global route's parasitics. A detour is
a net routed over 500 um longer than half the perimeter of its pins'
bounding box. Trials lane-grt-10 to lane-grt-12 keep Metal2 at 0.3 inside
the box named and add a further 0.5 outside it, which leaves Metal2 there
as before.

===========  ================================  ========  =======  ==========  ============  =======
Trial        Metal2 at 0.3 (um)                WNS, ns   TNS, ns  Detours     Wire, m       Slew
===========  ================================  ========  =======  ==========  ============  =======
lane-grt-9   nowhere (lane-run-6's setting)    -1.12     -321.6   327 (279    7.16          94
                                                                  mm)
lane-grt-10  x 1,450 to 1,840, y 60 to 800     -1.12     -281.4   152 (113    6.86          0
                                                                  mm)
lane-grt-11  x 1,200 to 1,840, y 60 to 1,000   -1.13     -302.0   133 (94     6.82          1
                                                                  mm)
lane-grt-12  as lane-grt-10, and Metal3 at     -1.20     -272.4   153 (119    6.88          0
             0.35 in the same box                                 mm)
===========  ================================  ========  =======  ==========  ============  =======

The worst slack does not move, since the worst path is not a detour before
repair. Freeing Metal3 as well gained nothing. Run lane-run-8 takes
lane-grt-11, which halves the detours and cuts 4.8% of the wire.

3 Changes
=========

================================  ==============================================
Change                            Where
================================  ==============================================
Metal2 at 0.3 in the east part    flow/lane/config.mk (ROUTE_ADJUSTMENTS,
                                  ROUTE_REGION_ADJUSTMENTS),
                                  flow/scripts/fastroute.tcl
Reset bound: the period plus the  constraints/lane_func.sdc
mean clock arrival
Clock repair buffers strong       flow/scripts/cts_swap.tcl on the tree stage
before the hold repair            (the flow does it in the tree stage itself)
================================  ==============================================

The run starts from lane-run-6's tree stage, since none of the changes
touches placement or the tree: ``flow/scripts/resdc.tcl`` wrote the tree
stage's SDC again from the changed constraints (reset bound 9.72 ns, the
period and the fast corner's mean arrival without parasitics), and
``flow/scripts/cts_swap.tcl`` gave 21 clock repair buffers
``sg13g2_buf_16`` and legalised them (largest move 35 um). Global routing,
its repair, detailed routing and the repair stage then ran with the
committed flow at seven threads.

4 Routing and Repair Stage
==========================

The repair after global routing took setup from -1.14 to -0.05 ns with its
0.1 ns margin on the global route's parasitics (lane-run-6: -1.12 to
-0.21 ns), and added 244 hold buffers. Detailed routing ended its eighth
pass with no marker (33,015 markers after the first pass; 28,883 in
lane-run-6) in 34 minutes at seven threads.

=====================================  ==============  ==============
Figure, repair stage                   lane-run-6      lane-run-8
=====================================  ==============  ==============
Setup, routed and extracted            -1.60 ns        -1.22 ns
TNS, routed and extracted              -508.8 ns       -84.6 ns
Slew and capacitance misses            71 and 18       8 and 2
Antenna nets, first round              252             273
Antenna nets after two rounds          0               0
Router markers after the last route    0               0
=====================================  ==============  ==============

The stage's figures are at the slow corner on its own nominal extraction.
Its first antenna round put 532 diodes beside the gates of 273 nets and
its second three beside two; no clock buffer was left to strengthen.

5 Sign-off
==========

``signoff`` judged the run with every check but drc and the bench group,
whose RTL has not changed since commit 4b29da6. In that run power, ir and
exceptions read the lane's SDC while it was being edited (the bound's
procedure was moved to a file of its own and back, with the same
figures), so those three, with slack, sdc and constrained, were run again
on the committed SDC with ``--record``. The drc check ran alone and
passed: the kit's main and extra decks, 862 rules, found no marker in
2,886 s (density not checked); it had passed on lane-run-6 as well, in
3,320 s. ``make scan-shift`` shifted 8 of 8 chains.

Passed: drc, lock, size, placement, structure, antenna, grid, parasitics,
crossings, macros, corners, equiv, constrained, exceptions, sdc, routing,
gatesim (24 of 24), lvs, rtl, goals, power (61.2 mW on the workload) and
ir (0.05% on either rail). The recovery miss is gone.

==============  ====================  ====================
Check           lane-run-6            lane-run-8
==============  ====================  ====================
Setup           -2.51 ns, 2,044       -1.92 ns, 1,027
                endpoints, TNS -832   endpoints, TNS -369
Recovery        -0.56 ns              met
Hold            -0.85 ns (slow),      -0.048 ns (slow),
                -0.58 ns (fast)       -0.032 ns (fast), 6
                                      to 9 endpoints
Slew, slow      112                   31
Capacitance,    27                    4
slow
Port skew,      1.64 ns               0.78 ns
slow
Clock slew,     213 ps                met
typical
==============  ====================  ====================

The worst setup path now runs through the live store's binning, whose
select nets are buffered by chains of ``sg13g2_buf_1`` that drive 70 to
200 fF each (1 ns of slew a stage). The repair after global routing saw
-0.05 ns on them; the routed lane reads 1.2 ns worse on the stage's
nominal extraction and 1.9 ns worse on sign-off's maximum RC. The hold
misses of 28 to 48 ps stand where the repair after global routing left
its 50 ps margin.

lane-run-8 is the lane of record, since every figure above is better than
lane-run-6's, and top-run-19 is built on its final views.

6 Margin Trial
==============

Run lane-run-9 repeated lane-run-8 from the same tree stage with the
repair after global routing given a setup margin of 0.8 ns and a hold
margin of 0.15 ns (``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` on the
command line, five threads), to test whether the 1.2 ns between that
repair's parasitics and the routed extraction could be met by repairing
further ahead. The repair found 5,269 endpoints inside the margin, resized
639 cells and added 238 buffers (315 and 153 in lane-run-8), and left
3,777 inside it, with the scan enable's path into a clock gate at the top
of the list. Detailed routing ended its eighth pass with 11 markers. On
the repair stage's first extraction the routed lane read setup -1.43 ns
(TNS -112.3 ns) against lane-run-8's -1.22 ns (TNS -84.6 ns), and hold
+0.04 ns against -0.05 ns. The run was stopped there and is not adopted:
the wider margin bought hold but not setup.
