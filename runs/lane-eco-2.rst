.. ==============================================================================
.. lane-eco-2.rst  Repair on the routed lane
.. ==============================================================================

=============================================
Runs lane-eco-1 and lane-eco-2: Lane Repair
=============================================

1 Runs
======

The routed lane of run lane-route-4 missed setup by 8.16 ns and kept 706
slew misses, because the flow's repair after global routing had been
skipped. The repair stage (``make lane-eco``, flow/scripts/lane_eco.tcl)
runs that repair on the routed database, legalises only the new and
resized cells, removes the wires of every net whose pins changed and
routes those nets again, then places a diode beside each gate of every
net over the antenna ratio and routes those nets again.

Both runs read the database and parasitics of lane-route-4 (6_final.odb
and 6_final.spef), in a variant of their own, with the lane constraints of
commit 137bf7b, whose clock port had no driving cell. The committed stage
starts from 5_route.odb instead and extracts its own parasitics with the
same rules. lane-eco-1 ran at 8 threads and stopped after its detailed
route, on the antenna report's escaped net names, and wrote nothing.
lane-eco-2 ran at 12 threads and wrote its routed database before the
antenna round. The lane of record was finished from that database without
the antenna round (``ECO_RESUME=1 ECO_ANTENNA_ROUNDS=0``), because the round
had not ended in time for its sign-off.

2 Repair and Routing
====================

The stage's own timing, on the parasitics of lane-route-4, is given below.
New nets have no extracted parasitics in that session.

==================================  ==============  ==============
Figure                              Before          After repair
==================================  ==============  ==============
Worst setup slack, both corners     -6.78 ns        -1.48 ns
Setup TNS                           -235.6 ns       -23.9 ns
Worst hold slack, both corners      -0.50 ns        +0.05 ns
Slew and capacitance violations     469 and 201     145 and 141
==================================  ==============  ==============

repair_design resized 45 cells and put 90 buffers on 270 nets, and hold
repair added 344 buffers, most on the scan inputs of the write FIFO's
entries. The resizer could not buffer a few drivers of the write FIFO's
read multiplexer (RSZ-0075), which keep the remaining slew misses.

Legalisation moved only the new and resized cells, and 1,288 nets were
routed again. The detailed router took twenty passes from 10,929 markers
to 18 (lane-eco-1 reached the same 18), against 267 left by lane-route-4
after eight passes. The layout picture in the README shows the 18 at the
pins on the south edge. The antenna
check then found 304 nets over the ratio, and the round placed 635 diodes
beside their gates.

3 Sign-off
==========

The finished lane was judged by ``signoff`` in groups of ``--only``, each
with its own output folder, after its timing views were written one corner
a session. The checks that had ended when this record was written follow.

===========================  ==================  ==================  ==============
Figure                       lane-route-4        lane-eco-2          Check
===========================  ==================  ==================  ==============
Setup slack, slow corner     -8.16 ns (969)      -3.35 ns (1,076)    slack
Setup TNS, slow corner       -552.7 ns           -213.5 ns           slack
Hold slack, fast corner      -0.46 ns (216)      -0.06 ns (1)        slack
Recovery, slow corner        -0.15 ns            -0.12 ns (147)      slack
Slew misses, slow corner     706                 287                 electrical
Capacitance misses, slow     263                 200                 electrical
Nets over the antenna ratio  254                 304                 antenna
Gate-level bench             fails (seed1)       passes              gatesim
Net shorts                   122                 13                  routing
Minimum-area markers         0                   18,890              routing
LVS shorts                   29                  8                   lvs
===========================  ==================  ==================  ==============

.. code-block:: text

   setup/func/slow_1p08V_125C: -3.3543 ns, u_ref_store/u_write_fifo/read_ptr[0]$_DFFE_PN0P_/Q
     to u_ref_store/write_data[53]$_DFFE_PP_/D; 1076 of 26089 endpoints miss
   hold/func/fast_1p32V_m40C: -0.061582 ns, u_ref_store/capture[73]$_DFF_P_/Q
     to u_ref_store/capture[95]$_DFF_P_/SCD; 1 of 26089 endpoints miss
   slew/func/slow_1p08V_125C: 287 pins over; worst u_ref_store/stage_addr[30]$_DFFE_PP_/D 6.498 ns

placement, macros, grid, corners, parasitics, sdc, constrained,
exceptions, equiv, rtl, structure and crossings pass; size stays open at
65,243 cells, and clocks at a port-register skew of 1.00 ns (0.97 ns
before). power passes. The routing check finds 18,890 minimum-area
markers on Metal2 to Metal4 (15,315 on Metal2) over many nets, 1,313 of
them on clock nets,
which lane-route-4 did not show; the stage's detailed routing differs from
the flow's in some setting not yet found, and this is the first thing to
read in the next round. The gate-level bench ran
with the top RTL of commit b630734, whose clock enables reset to 1. The ir
check had not ended when this record was written, and drc was not run.

The write FIFO's read multiplexer still binds: its select nets run from the
read pointer across channels A and B, and the resizer could not buffer
several of their drivers (RSZ-0075). A second round of the stage on
extracted parasitics, and the antenna round, are the next steps.
