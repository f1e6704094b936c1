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

3 Sign-off
==========

The finished lane's views were written again, one corner a session, from
its SDC without driving cells (``make lane-abstract
LANE_ABSTRACT_SOURCE=6_final``), and ``signoff run signoff/lane.toml --out
build/signoff/lane`` judged it as a whole, on commit 14b8741 with the
stage's changes and ``patience = 3``.

===========================  ==================  ==================  ==============
Figure                       lane-eco-2          lane-eco-3          Check
===========================  ==================  ==================  ==============
Setup slack, slow corner     -3.35 ns (1,076)    -3.41 ns (126)      slack
Setup TNS, slow corner       -213.5 ns           -31.1 ns            slack
Hold slack, fast corner      -0.06 ns (1)        passes              slack
Recovery, slow corner        -0.12 ns (147)      passes              slack
Slew misses, slow corner     287                 252                 electrical
Capacitance misses, slow     200                 182                 electrical
Port-register skew, slow     1.00 ns             0.98 ns             clocks
Nets over the antenna ratio  304                 303                 antenna
Router markers               18                  11                  routing
Net shorts                   13                  7                   routing
Minimum-area markers         18,890              0                   routing
LVS shorts                   8                   3                   lvs
IR drop, VDD and VSS         not ended           0.07% and 0.12%     ir
===========================  ==================  ==================  ==============

.. code-block:: text

   setup/func/slow_1p08V_125C: -3.4101 ns (at least 0), u_ref_store/u_write_fifo/read_ptr[0]$_DFFE_PN0P_/Q
     to u_ref_store/write_data[53]$_DFFE_PP_/D; 126 of 26089 endpoints miss, by 31.12 ns in all
   slew/func/slow_1p08V_125C: 252 pins over; worst u_ref_store/stage_addr[30]$_DFFE_PP_/D 6.516 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 182 pins over; worst u_ref_store/stage_wdata[47]$_DFF_P_/Q 623.2 fF (at most 300)
   port_skew/func/slow_1p08V_125C/clk: 0.98423 ns (at most 0.5), u_ref_store/u_write_fifo/entry[3][13]$_DFFE_PP_/CLK
     at 3.278, mean 2.294; 454 of 8570 port registers over
   rules/Short/Metal3: 7: VDD and nbr_ret_data[100] at 1540.320 7.560 um, VDD and nbr_ret_data[103] at 1540.800 7.560 um, ...
   ir: Worstcase IR drop 8.17e-04 V, 0.07 % (VDD); 1.39e-03 V, 0.12 % (VSS); static, fed at the pins

The run took 72 minutes, most of it drc (4,323 s), and ended ``SIGNOFF
FAIL lane``: 21 checks passed, seven are open on their pending rows, and
record failed, since runs/signoff.csv held no row for the lane yet (the
figures are recorded by a run with ``--record``, section 4).

Passing: lock, design, bench (15 of 15), coverage, mutants, equiv, rtl,
structure, crossings, placement, grid, macros, corners, parasitics, sdc,
constrained, exceptions, gatesim (24 of 24), power, ir and drc (the kit's
deck, the SRAMs as black boxes, density not checked). Open, each with its
pending row: size (65,243 cells), slack (setup only), electrical (also
port_buffers on the four scan_out ports), clocks, routing, lvs and
antenna.

The sign-off notes that the kit's extraction rules are nominal and that it
takes max and min RC as their capacitance times 1.12 and 0.88. The repair
stage extracts the nominal corner only, which is why its slack at the slow
corner reads about 0.9 ns better than sign-off's on the same routing.

4 Recorded Figures
==================

runs/signoff.csv is written by ``signoff run ... --record`` and holds the
figures that later whole runs must repeat within 2%. It was written by a
second run of every check but drc (``--only`` all others, ``--record``,
build/signoff/lane-record), on the same database, which ended ``SIGNOFF
PARTIAL`` with the same 20 passes and seven open checks, drc not run. Its
main figures: frame 14,866 cycles, reference read 4 cycles, setup
-3.410 ns, hold +0.042 ns, power 55.4 mW on the workload, cell area
1,302,040 um2 on a die of 2,980,800 um2, wire length 4,858,910 um.

Second Whole Run
================

The whole run was made again on the same database with the recorded row in
place and the extra bench of the case faint (``signoff run
signoff/lane.toml -j 12 --record``, commit cb1e3df, 63 minutes,
build/signoff/lane):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3749 s
   SIGNOFF OPEN lane (not signed off): 21 passed; open: size, routing,
     antenna, lvs, slack, clocks, electrical

Every miss stands on its pending row, and the top's levels check now reads
this run as open.
