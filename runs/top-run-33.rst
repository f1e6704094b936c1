.. ==============================================================================
.. top-run-33.rst  Diodes for the strict antenna deck
.. ==============================================================================

=============================
Runs top-run-33 to top-run-37
=============================

1 Cause
=======

top-run-32 passed sign-off, but ``make antenna-strict`` on its GDS found
780 markers. The deck counts a diode only on a gate's own net below the
wire that breaks the ratio, and its report gives each gate's cumulative
ratio. The markers belong to 165 gates: 157 at the top and 8 in the
lane's own cell. 129 of them are over 220, the ratio up to which such a
marker may stand against the limit of 200, and the worst reaches 747. Of the markers in the top's cell, 282
stand on gates inside the lanes' outlines, and each was traced through
the lane's database to a lane input. The other 458 stand on top cells
(``sg13g2_nand3_1`` and ``sg13g2_nand2_1`` of the seam return muxes, scan
flops, ``sg13g2_mux2_1``) on long nets whose diodes stand beside the
drivers or other pins.

2 Edits and rounds
==================

scripts/strict_antenna_pins.py reads the deck's report with the top's and
the lane's final databases. It writes flow/top/eco_diodes_3.txt with 94
pins, 27 lane inputs and 67 inputs of top cells on nets longer than 100 um,
none with a diode within 10 um. flow/top/eco_edits_3.tcl gives each pin a
diode beside it (``eco_edit_diode``) and stops if a pin's net is not the
one listed (FLW-0166, seen on a list with one net changed). The script
stops on a report that it cannot read (seen on a marker with no polygon).

The rounds below each ran ``make top-eco`` with lane-run-26's views and
kept guides, at eight threads.

==========  ==========  =======================================  ==========================================
Run         From        Steps                                    Result of the stage
==========  ==========  =======================================  ==========================================
top-run-33  top-run-32  edits (flow/top/eco_edits_3.tcl)         84 nets routed again, no marker, 1 net
                                                                 over the ratio
top-run-34  top-run-33  antenna (the repair's diodes)            1 diode, no marker, no net over the ratio
top-run-35  top-run-34  edits (flow/top/eco_edits_4.tcl)         two drivers resized, no marker, 1 net
                                                                 over the ratio
top-run-36  top-run-35  antenna (the repair's diodes)            2 diodes, no marker, 1 net over the ratio,
                                                                 one driver at 300 fF
top-run-37  top-run-36  edits (flow/top/eco_edits_5.tcl)         1 diode, one driver resized, no marker,
                                                                 no net over the ratio, no slew or
                                                                 capacitance miss
==========  ==========  =======================================  ==========================================

On top-run-33 the net ``net5203`` broke the ratio at
``u_lane3/ref_data[11]`` (487 on Metal3): its new diode stood 9.7 um from
the pin, but the route joined the two only on Metal4. The antenna round of
top-run-34 added one diode and routed the net again.

top-run-34's sign-off found two drivers over 300 fF at the slow corner,
``fanout7153`` (``sg13g2_buf_1``, 314.4 fF) and
``u_seam01/ret_data[191]`` (``sg13g2_sdfrbpq_1``, 313.8 fF), whose nets
had taken the new diodes. flow/top/eco_edits_4.tcl makes them
``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_2`` (top-run-35).

The resize of ``u_seam01/ret_data[191]`` moved its neighbour
``ret_data[190]``, whose net ``nbr_ret_data[190]`` was routed again and
broke the ratio at ``u_lane0/nbr_ret_data[190]`` (459 on Metal3,
top-run-35). The antenna round's two diodes left 275 there and brought the
net's driver to 300 fF (top-run-36). flow/top/eco_edits_5.tcl puts a diode
beside the lane's pin and makes the driver ``sg13g2_sdfrbpq_2``
(top-run-37). Each round after the first was judged from the stage's own
antenna check and report before sign-off.

3 Sign-off and own checks
=========================

top-run-34's sign-off was stopped once its electrical check had found the
two drivers above; every other check that it reached passed, drc, lvs and
gatesim among them. A
whole ``signoff`` run of top-run-37 (every check, ``--record``, lane-run-26
as the lane, ``-j 3``, 2,803 s) ended in SIGNOFF PASS, 30 checks passed:
setup +0.121 ns (slow), hold +0.052 ns (fast), recovery +0.196 ns, no slew
or capacitance miss (worst 298.9 fF against 300 fF), clock pin slew
139.9 ps at the typical corner, port skew 0.342 ns, no net over the
antenna ratio, drc with no marker and lvs with every net and pin matched
(the lanes as black boxes), IR drop 0.505% and 0.145%, coverage 99.5% and
98.3%, mutants 93.3% and 90.0%, gatesim 24 of 24.

``signoff --release`` ran on both levels, each in a run of its own:

=====================  =================================  =========
Run                    Verdict                            Time, s
=====================  =================================  =========
lane-run-26            SIGNOFF PASS, 30 checks passed     3,194
top-run-37             SIGNOFF PASS, 31 checks passed     2,139
=====================  =================================  =========

At a release the lane's drc ran the kit's main rules only, as the release
bars set for a design of over 10,000 cells, and coverage and mutants
counted the design's own bench alone (lane 99.8% and 99.5%, 90% and 85%;
top 99.5% and 98.3%, 93.3% and 90%). The top's release run ran beside
top-run-37's ``--record`` run, which rewrote runs/signoff.csv, and which
version its record check read was not checked.

=========================  ==================================================
Own check                  Result on lane-run-26 and top-run-37
=========================  ==================================================
``make antenna-strict``    70 markers on 14 gates (top-run-34 the same):
                           8 in the lane's own cell, 2 of them at 234, and
                           6 at the top, 1 of them at 267
                           (``u_seam23/_1853_``, pin B on
                           ``nbr_req_lines[62]``); 780 on top-run-32 (fail)
``make flat-timing``       setup +0.121 ns (slow), hold +0.125 ns (slow) and
                           +0.029 ns (fast); ``clk`` insertion 5.275 ns and
                           skew 0.922 ns at the slow corner (fail), 2.343
                           and 0.422 ns at the fast corner
``make scan-shift``        top 38 of 38 chains
``make power-ratio``       3.7%: 16.744 mW idle, 456.905 mW full, every pin
                           annotated (limit 15%)
``make ir-sum``            VDD 0.562%, VSS 0.195% (limit 3% a rail)
``make die-check``         aspect 1.117; arms as before (open)
``make handoff-top``       every view read back; setup 0.121, 3.156 and
                           3.819 ns, hold 0.232, 0.125 and 0.052 ns (slow,
                           typ, fast)
=========================  ==================================================

The eight gates in the lane's own cell are the lane's, which its own
antenna check passes. The six at the top were not taken further here.

``make offgrid-check`` on top-run-37's drc fails, since the checked GDS
holds no SRAM cell once the lanes are black boxes ("checked.gds has no cell
named RM_IHPSG13_1P_512x64*"). It stood in for the top's drc on the kit
SRAM's layout, which sign-off no longer reads, so ``make signoff`` no longer
runs it.
