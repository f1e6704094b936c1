.. ==============================================================================
.. lane-run-5.rst  The lane placed again with pins by data flow
.. ==============================================================================

=================================================
Run lane-run-5: Pins by Data Flow, Gates at Entry
=================================================

1 Run
=====

Run lane-run-5 built the lane from synthesis through detailed routing with
the revised RTL (two correlator engines, line refinement, the write path
beside the port registers, eight scan chains) and the revised floorplan:
pins by data flow on the south and east edges, the five clock gates at the
clock pin, scan port buffers and the write path's mouth registers in their
channels (floorplan record, sections 6 and 7), and then through the repair
stage (`make lane-eco`), the report and the GDS. It was made from the
working tree of commit 96eda04 with six and seven threads. Commit 4b29da6
later rewrote one register write of the correlator (the line-template
queue) into constant selects, because Verilator misreads the form that
Yosys makes of the original; synthesis reads both forms alike, so the
run's netlist has the same function as the RTL of record, which sign-off's
equivalence check judges.

2 Clock Gates at the Clock Pin
==============================

An experiment on lane-place-4's placement (the pin at the south-east corner)
came first. With a strong buffer put after each gate before the tree, the
tree builder skipped every gated net ("already has clock buffer"), and the
branches reached 4.6 ns. With the buffers put in once the tree was built
(flow/scripts/gate_drivers.tcl), the branches came to 3.40 to 3.50 ns. In
lane-run-5 the clock pin stands in the middle of the south span, and the
branches came to the following means after balancing (slow corner,
placement parasitics).

==================  ========  ================
Gate                Sinks     Mean arrival, ns
==================  ========  ================
``u_gate_corr``     1,564     2.972
``u_gate_ctrl``     972       2.929
``u_gate_interp``   2,214     3.001
``u_gate_live``     1,433     2.970
``u_gate_ref``      2,965     2.986
==================  ========  ================

With the gates at the middle of their branches the means were 2.53 to 2.60
ns (lane-cts-7), so the entry costs about 0.4 ns of insertion delay. Setup
after the tree's repair was -0.234 ns (on the gate's test enable, which the
flow leaves free), and hold repair added 996 buffers.

3 Placement and Routing
=======================

The following table compares the run with the lane of record.

==================================  ==================  ==================
Figure                              lane-eco-3          lane-run-5
==================================  ==================  ==================
Utilisation entering placement      51.4%               54.8%
Logic region density                57.8%               69.4%
Scan chains                         4 of 2,143 flops    8 of 1,142 to 1,143
South pins within 2 um of a pair    221                 0
Global-route overflow               221                 0
Router markers, last pass           11 (8 passes)       0 (8 passes)
==================================  ==================  ==================

The router's markers by pass were 24,997, 6,656, 6,049, 254, 13, 7, 7 and
0. The utilisation and logic region density miss their targets of 52% +/- 2%
and 65%, since the revision added about 69,000 um2 at synthesis to the fixed
outline; both are listed in signoff/pending.

4 Repair Stage
==============

The repair stage ran two rounds and an antenna round on the routed
database. Its own figures, at the slow corner for setup and the fast corner
for hold, follow.

===================================  ============  ============
Step                                 Setup, ns     Hold, ns
===================================  ============  ============
Routed, extracted                    -2.40         -0.69
Round 1, after repair                -0.45         +0.05
Round 1, routed and extracted        -3.01         +0.04
Round 2, after repair                -1.89         +0.05
Round 2, routed and extracted        -2.55         +0.04
===================================  ============  ============

The worst path runs from a capture register in a channel
(``u_ref_store/capture[209]``) through two small gates on nets of 0.29 to
0.33 pF with 3 to 4 ns of slew to a window register across the macro
column's edge (``u_ref_store/window_word[0][17]``). Repair on the estimated
parasitics reads these nets as short, and after routing they are long
again, so each round gains little. The reset input, with its 3.5 ns outside
share, misses its recovery by 0.43 ns. The antenna round put 873 diodes
beside the gates of 360 nets, and 14 nets stay over the ratio. Every route
of the stage ended with no marker.

The report stage first failed (PSM-0069): two of the clock gates and the
five gate drivers stood in rows of the other orientation, so their VDD pins
met the VSS rails. The scripts that fix them now take the row's orientation,
and the repair stage turns any such cell and routes its nets again
(``FLW-0106``, seven cells here) before its antenna round.
