.. ==============================================================================
.. top-run-24.rst  Repair rounds on the top with the lane of lane-run-18
.. ==============================================================================

=====================================================
Runs top-run-24 to top-run-27: Top Repair Rounds
=====================================================

1 Runs
======

Each run is a round of ``make top-eco`` on a copy of the last top's final
database (``ECO_DATABASE``), with sign-off's parasitics of that database
(``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``), kept guides
(``ECO_ROUTE_WHOLE=0``, ``ECO_ROUTE_KEEP_GUIDES=1``), two routing retries
on the stopped nets before a whole route (``ECO_ROUTE_FULL_AFTER=3``), a
0.1 ns setup margin, ``SETUP_MOVE_SEQUENCE=unbuffer,sizeup,swap,buffer,clone``
and the views of lane-run-18 (``LANE_VIEWS``, written by
``make lane-abstract`` one corner a session).

=============  =====================  ==========================================
Run            Start                  Change
=============  =====================  ==========================================
top-run-24     top-run-23             lane-run-18's views
top-run-25     top-run-24             the eight open nets of top-run-24 lose
                                      their wires and guides
                                      (``ECO_REROUTE_NETS``)
top-run-26     top-run-25             the six open nets of top-run-25 as well,
                                      and every net without wires takes a
                                      fresh global route's guides
top-run-27     top-run-26             no repair (``ECO_REPAIR_STEPS=route``);
                                      the three open nets of top-run-26 lose
                                      their wires and guides
=============  =====================  ==========================================

top-run-24's repair added 17 buffers, resized 8 cells and swapped pins on
five for setup (+0.06 ns on the old parasitics), and put 132 diodes on the
antenna step's nets. Its first route stopped on six nets that the router found broken
(DRT-0206), which lost their wires, and the second routed with no
marker. top-run-25 added one hold buffer, 7 buffers and 3 resized cells
for setup (+0.11 ns) and 49 diodes, and routed at the first try with no
marker. top-run-26 added one hold buffer, 6 buffers for slew and
capacitance, one pin swap and 19 diodes. Its first two routes stopped, on a pin without an access
point (DRT-1231, ``u_live_dist/live_data[14]``'s scan data pin) and then on
a broken net (DRT-0206, ``net7183``); the third routed with no marker, 120
nets on a fresh global route's guides and the rest on their own.
top-run-27 made no edit; its route took 121 nets without wires (the three
and 118 others) on fresh guides and routed at the first try
with no marker. Its netlist is top-run-26's.

2 Sign-off
==========

Each run was judged by ``signoff`` with every check but the bench group
and drc, with lane-run-18 as the lane (``-D lane_work``).

===================  ============  ============  ============  ============  ============
Figure               top-run-23    top-run-24    top-run-25    top-run-26    top-run-27
===================  ============  ============  ============  ============  ============
Setup, slow          -0.51 (12)    -0.002 (1)    met           met           met
Recovery, slow       met           -0.10 (8)     met           met           met
Hold, worst corner   +0.054        met           met           met           +0.052
Open nets            0             8             6             3             0
Antenna nets         98            31            16            15            15
Slew misses, slow    24            22            22            22            22
Capacitance, slow    11            6             10            7             7
Clock pin slew, typ  met           151 ps (1)    151 ps (1)    151 ps (1)    151 ps (1)
Checks passed        19            16            16            16            17
===================  ============  ============  ============  ============  ============

Slacks are in ns with the failing endpoints in parentheses. top-run-27's
sign-off fails routing and parasitics only because their pending rows,
since removed, found nothing left open, and goals on the bench figures that a run without the
bench group does not measure; lvs matches every net and pin of the top.

top-run-23 was judged with lane-run-8's views. In each later run the open
nets were each left with a pin that its wires did not reach, most at a
buffer that the round's repair had added, and the router reported no
marker on them. Each set, routed again on a fresh global route's guides in
the next round (``ECO_REROUTE_NETS``), closed: top-run-26 gave every net
without wires fresh guides as well, and still left three new ones
(``nbr_ret_data[882]`` at ``fanout7200``, ``nbr_ret_data[18]`` at
``wire7201`` and ``live_data[18]`` at ``u_lane0``'s pin). The cause in the
router was not found. top-run-27 routed those three again with no repair
of its own and left none open, so a round that edits should be followed by
one that only routes its open nets. top-run-27 is the top of record. The one clock pin over
the 150 ps limit at the typical corner is
``u_out_merge/beat_count[7]``'s (151.0 ps), on a leaf that no round
repairs, since the stage keeps clock nets out of repair.

3 Top drc
=========

The kit's main rules ran on top-run-23's GDS (``signoff run --only drc
-j 2``) with nothing beside them but lane repair runs, and ended for the
first time: 8,724 s, the front deck alone 4,295 s at up to 21 GB. One rule
failed:

.. code-block:: text

   fail rule/metal1_pin_Offgrid: 20480 of '3.1 metal1_pin_Offgrid: metal1_pin
   layer is Offgrid (All features are on a drawing grid of 5 nm)'

The kit's own ``RM_IHPSG13_1P_512x64_c2_bm_bist`` layout holds 1,024
Metal1 pin vertices off the 5 nm grid (for example at 423.351, 33.6 um in
the macro), 20,480 for the twenty macros. Sign-off treats the kit's macros
as black boxes in the lane's own drc, but checks them flat inside the
lane's layout at the top. ``make offgrid-check`` (scripts/offgrid_check.py)
reads the checked GDS and the deck's report and passes only if every
marker stands on a vertex of the macro's own shapes and no off-grid vertex
stands elsewhere:

.. code-block:: text

   metal1_pin_Offgrid: 20480 markers; 20480 off-grid vertices of 8/2 in
   RM_IHPSG13_1P_512x64*, 0 elsewhere
   PASS: every metal1_pin_Offgrid marker stands on a vertex of RM_IHPSG13_1P_512x64*

It fails on the layout that tests/cases/offgrid_case.py writes with an
off-grid box outside the macro. The row top:drc of signoff/pending gives
the reason with ``tool:``. A drc run on top-run-24's GDS was stopped by the
kernel for memory (its front deck at 20 GB beside a sign-off run), and no
drc ran on top-run-25 to top-run-27.
