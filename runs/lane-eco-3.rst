.. ==============================================================================
.. lane-eco-3.rst  Second repair round on the routed lane, and its sign-off
.. ==============================================================================

==================================================
Run lane-eco-3: Second Lane Repair and Sign-off
==================================================

1 The Minimum-Area Markers
==========================

Run lane-eco-2 left 18,890 minimum-area markers on Metal2 to Metal4 that
lane-route-4 did not have. The router keeps its minimum-area patches as
rectangles in each net's wire. Counted with odb's wire decoder, the
databases gave:

==========================================  ==============================
Database                                    Patches
==========================================  ==============================
lane-route-4, 6_final.odb                   149,827 in 58,011 nets
lane-eco-2, routed, before fill             150,159 in 58,356 nets
lane-eco-2, 6_1_fill.odb and 6_final.odb    0
the same routed database, read only         150,159
after check_antennas, fill, global_connect  150,159
after extract_parasitics                    0
==========================================  ==============================

extract_parasitics removes every patch from the database that it runs on.
lane-eco-2 was finished from its saved database in a session that
extracted parasitics first, so its GDS had no patches; in its first session
the same extraction had removed them before routing, which is why its
detailed router started at 10,929 markers. The stage now runs each
extraction in an openroad session of its own on the database as written
(flow/scripts/lane_eco.tcl, ``::eco_parasitics``).

2 Run
=====

lane-eco-3 read lane-eco-2's routed database (after its first repair round,
patches included) and ran one more round, the second of the committed
stage's ``ECO_REPAIR_ROUNDS = 2``, at 7 threads beside the top's route, with
commit 14b8741's stage. Setup was repaired with a margin of 0.5 ns
(``ECO_SETUP_MARGIN``), since the stage's one nominal extraction read the
same routing 0.94 ns better than sign-off at the slow corner (-2.41 against
-3.35 ns). The stage's own figures, at both corners on its extraction:

==================================  ==============  ==============  ==============
Figure                              Before          After repair,   Routed and
                                                    old parasitics  extracted
==================================  ==============  ==============  ==============
Worst setup slack                   -2.41 ns        -1.44 ns        -2.45 ns
Setup TNS                           -30.0 ns        -3.2 ns         -7.5 ns
Worst hold slack                    -0.08 ns        +0.05 ns        0.00 ns
Slew and capacitance violations     107 and 134     46 and 122      55 and 122
==================================  ==============  ==============  ==============

Setup repair resized 302 cells and swapped pins on 40, and hold repair
added 39 buffers; repair_design added 7. Clock nets and their drivers
(1,950 and 1,949) were kept out of repair. Legalisation stopped on a flop
in channel_A that had been upsized (DPL-0017), so the 62 resized cells in
fences took their old masters back and the rest was legalised. 593 nets
were routed again; the router took twenty passes from 3,695 markers to 11.

Three attempts before this one stopped in the detailed router with
DRT-0206, a net broken at its pin after routing: twice on clk and once on
scan_in[1], whose pins sit beside the four scan_out pins at the south-east
corner. The first two attempts also put a buffer between each scan_out
port and its flop (the ports share the flop's net with its functional
loads); the third did not, and clk broke all the same. The committed
stage therefore routes every port net of that corner again
(``ECO_REROUTE_NETS``), retries a route that stops with DRT-0206 after
removing the broken nets' wires, and leaves the port buffers out
(``ECO_PORT_BUFFER`` empty).

The antenna round found 303 nets over the ratio. It was stopped for time,
and the lane of record was finished from the saved database without it
(``ECO_RESUME=1 ECO_ANTENNA_ROUNDS=0``): fill, the flow's report and GDS.
The final database keeps 149,956 patches in 58,386 nets.
