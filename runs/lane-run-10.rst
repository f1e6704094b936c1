.. ==============================================================================
.. lane-run-10.rst  A repair round on the routed lane of lane-run-8
.. ==============================================================================

=================================================
Runs lane-run-10 to lane-run-14: A Repair Round
=================================================

1 Cause
=======

lane-run-8's worst setup paths (-1.92 ns at sign-off) run through the live
store's binning, whose select nets are driven by ``sg13g2_inv_1``,
``sg13g2_nor2_1`` and ``sg13g2_nand2_1`` gates and chains of
``sg13g2_buf_1`` that each drive 70 to 200 fF (0.6 to 1.4 ns a stage).
No repair had run on the routed lane: the flow's repair after global
routing saw -0.05 ns on the global route's parasitics, and the repair
stage (``make lane-eco``) ran its antenna rounds only, since a repair
round had made lane-run-6 worse once its nets were routed again.

These runs tried one repair round on lane-run-8's final database, read
with sign-off's own parasitics (``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``, from
the sign-off run of lane-run-8), so that the repair sees the slack that
sign-off reads. Each copied lane-run-8's work folder and ran
``make lane-eco`` with ``ECO_DATABASE`` on a copy of its 6_1_fill.odb,
``ECO_REPAIR_ROUNDS=1``, ``ECO_SETUP_MARGIN=0.1`` and seven threads.

2 Repair
========

On sign-off's parasitics the stage read -1.92 ns, 31 slew and 4
capacitance misses and hold -0.05 ns, as sign-off did. The repair then
added 41 buffers in 60 nets for slew and capacitance, resized 250 cells
(all up) and swapped pins on 38 for setup, and added 67 hold buffers. On
the old parasitics setup stood at -0.13 ns on one endpoint and hold at
+0.05 ns. A setup repair with every move (lane-run-11, stopped once it had
shown this) and one with resizing and pin swaps alone
(``ECO_SETUP_SEQUENCE=sizeup,swap``) made the same changes: the buffering
moves failed (RSZ-0075) on the nets that cross the macro column.

Legalisation of the 403 output port buffers at ``sg13g2_buf_8`` failed
(DPL-0036 on 13 of them at the pin edge). The stage then gave every
resized cell in a fence its old master back, which undid the setup
repair; it now gives the port buffers their old masters first, and the
cells in fences only if legalisation fails again. The first try of
lane-run-10 also stopped on an edit of the stage's script during the run,
and the second on EST-0104, from an estimate of every net made before the
repair inside an incremental global route; that estimate is not made.

3 Routing the Touched Nets
==========================

The round touched 1,496 nets. Each variant routed them again as follows.

=============  ================================  ==================================  =======================
Run            Global route of touched nets      Detailed route                      Result
=============  ================================  ==================================  =======================
lane-run-10    all 1,496 again, inside the       12,693 markers after the first      -2.37 ns, 104 slew and
               incremental global route          pass, none after the eighth         104 capacitance misses
                                                 (10 minutes)                        (stage's extraction)
lane-run-12    none: all keep their old guides   13,951, 6,004, 5,091, 3,749,        stopped, not converging
                                                 3,458, 3,250 and 2,865 markers
                                                 after seven passes (47 minutes)
lane-run-13    1,185 whose pins left their       not reached                         stopped, as it marked
               guides (marked, not routed)                                           nets as lane-run-14
lane-run-14    935: nets split by the repair,    13,951 and 6,004 after two passes   stopped, not converging
               and pins over 7.2 um (one global  (30 minutes)
               route cell) from their guides
               (marked, not routed)
=============  ================================  ==================================  =======================

lane-run-10's figures are the stage's own extraction of the routed lane,
read at sign-off's slow-corner capacitance (``ECO_CAP_SCALE``,
flow/scripts/spef_scale.tcl), which gives sign-off's figure on the same
routing. Routed again globally around the finished routing, the touched
nets detoured, and the lane ended 0.45 ns worse than before the round.
The antenna rounds of lane-run-10 then stopped on diode names that
lane-run-8's own rounds had already used; the stage now takes the next
free name.

In lane-run-12 to lane-run-14 the nets to be routed globally were marked
by connecting one of their pins again after the edit. A test on top-run-22's
database later showed that an incremental global route in a session that
has run no global route of its own routes no net so marked (GRT-0014,
"Routed nets: 0"): only edits made after its start count. So the nets that
the repair added had no guides at all, and the detailed router did not
converge on them. The stage now routes the whole lane globally afresh and
gives the kept nets their old guides back (flow/scripts/eco_guides.tcl);
no lane run has used that yet. The first lanes lane-run-10 and lane-run-11
started the incremental route before the repair, so their edits counted.

4 Outcome
=========

No run of these gives a lane. lane-run-8 stays the lane of record, and the
repair stage keeps ``ECO_REPAIR_ROUNDS = 0``. The stopped runs' openroad sessions
were found still running 40 minutes later beside the others, since only
their make and shell processes had been ended; the timings above are from
runs that shared the machine. The stage keeps what these runs added for a
later round: sign-off's parasitics at each corner
(``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``), its own extraction read at each
corner's capacitance, the setup move sequence, kept guides
(``ECO_KEEP_GUIDES``, ``ECO_GUIDE_REACH``), the staged fallback of
legalisation and free diode names.

The binning's select nets need strong drivers before the lane is routed:
in the repair after global routing, whose parasitics read them 1.2 to
1.9 ns faster than the routed lane, or in synthesis and placement. That is
the next attempt, and it needs the lane's flow from the tree stage.
