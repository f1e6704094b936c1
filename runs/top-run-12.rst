.. ==============================================================================
.. top-run-12.rst  The top again from synthesis, routed in five passes
.. ==============================================================================

=====================================
Run top-run-12: Top from Synthesis
=====================================

1 Inputs
========

The top's earlier physical runs predate commit b630734, whose RTL change
resets the clock enables to 1, so the top was built again from synthesis
on that RTL, with the flow of commits d98d1d4 and 14b8741, at 8 threads.
It reads the lane's views written from the routed lane, one corner a
session, from an SDC without driving cells (``make lane-abstract``). The
lanes' clock pins lead the top's sinks by 2.30 ns, the routed lane's mean
clock arrival at the slow corner in the sign-off of run lane-eco-2.

Synthesis, floorplan, placement and the tree were made first with the views
of lane-eco-2. When the views were written again from lane-eco-3, the flow
began the top again from synthesis, since its stages depend on the Liberty
files. That rerun was stopped, and the routing stages were run from the
global route already made (``make -f $FLOW_HOME/Makefile ... do-5_2_route
... do-finish do-gds``). The lane's pins and blockages are the same in both
views; only the lane's timing arcs differ.

2 Placement, Tree and Global Route
==================================

After the tree the top holds 35,236 standard cells, 253 of them hold
buffers, and the four lanes. The flow's own figures at global route, with
``scan_en`` and ``test_mode`` free (sign-off holds them in functional mode),
are setup -3.27 ns and hold -0.07 ns; the worst setup path runs from
``test_mode`` to the reset pin of a ``sen_clk`` register, which functional
mode does not time, so these are not the top's slack.

Global routing with thirty passes of its congestion loop had not ended after
65 minutes and still held 433 congested cells, and was stopped. With ten
passes, as in top-run-10, it ended in 8 minutes with 692 overflows:

===========  ==========
Layer        Overflow
===========  ==========
Metal2       85
Metal3       259
Metal4       42
Metal5       306
Total        692
===========  ==========

All 474 congested cells of the final congestion report lie between x =
1,519 and 2,354 um and y = 1,570 and 2,138 um, that is, at the crossing of
the two arms at the die's centre (1,940 um, 1,870 um). This is the
design review's DR-6 risk, measured again on this build.

3 Detailed Route
================

The first detailed route ran to its sixth end iteration in 52 minutes and
left 33,694, 19,034, 17,277, 7,423, 6,477, 5,988 and 5,843 markers; the
flow's antenna repair after it could not legalise two of its diodes
(DPL-0036) and the routed database was lost. That repair is now off
(``SKIP_ANTENNA_REPAIR_POST_DRT``), and the router stops at its fifth end
iteration.

The route of record ran to its fifth end iteration in 52 minutes at 8
threads beside other runs and left 33,694, 19,034, 17,277, 7,423, 6,477
and 5,988 markers. Fill, the flow's report and the GDS merge with the
lane's GDS of run lane-eco-3 followed (6_final.gds, 203 MB); the whole
route-to-GDS took 70 minutes.

.. image:: ../doc/images/top_routed.png

The picture shows the four lanes, the two arms and the crossing, where the
top's logic and the wiring to the lanes' pins sit.

The flow's own supply analysis in its report stage reads a worst drop of
0.235 V (19.6%) on VDD and 1.54% on VSS. That analysis is the platform's
default and not sign-off's; its sources and the lanes' currents have not
been read, so the figure is listed as not understood, and the summed drop
of lane and top is not yet measured.

4 Sign-off and Own Checks
=========================

A whole ``signoff run signoff/top.toml --out build/signoff/top`` was
started on the finished top at the landing, with the lane's whole run of
lane-eco-3 beside it. The checks that had ended when this record was
written:

===========  ======  ===========================================================
Check        Result  Figure
===========  ======  ===========================================================
lock         pass
design       pass
size         pass
bench        pass
equiv        pass
rtl          pass
structure    pass
gatesim      pass
coverage     pass
mutants      pass
placement    pass
grid         pass
macros       pass
corners      pass
parasitics   pass
power        pass
sdc          pass
constrained  pass
exceptions   pass
crossings    fail    1,450 crossings with no entry (the top's own were unlisted)
slack        fail    recovery -2.51 ns and setup -1.91 ns from test_mode
electrical   fail    505 slew and 74 capacitance misses at the slow corner
clocks       fail    one clock pin at 192 ps against 150 ps, typical corner
antenna      fail    636 nets over the ratio
routing      fail    2,204 net shorts, spacing markers by the thousand
ir           fail    VDD 2.73% against 1% at 72 source points
drc, lvs     not ended at the landing
===========  ======  ===========================================================

5 Whole Sign-off Run
====================

The whole run was made again on the same database with the functional case
analysis and the crossings listed (``signoff run signoff/top.toml -j 8
--record``, commit 0c09ef6, 104 minutes, build/signoff/top). Its verdict
and the key lines:

.. code-block:: text

   SIGNOFF FAIL top (not signed off): 21 passed; failed: drc, lvs, levels;
     open: routing, antenna, ir, slack, clocks, electrical
   OPEN  slack       setup/func/slow -0.72597 ns, u_solver/step[1] to
                     u_solver/norm[6][12]; 120 of 12502 endpoints
   OPEN  routing     rules/Short/Metal2 1811, Metal3 1091, Metal4 884,
                     Metal5 468; shorts: 2204
   FAIL  lvs         shorts: 158; error inside/levee_lane: nothing shows that
                     this macro is clean
   ERROR drc         klayout exited with -9: no output (extra4 deck), 6263 s
   FAIL  levels      levee_lane: build/signoff/lane/report.json says FAIL
   OPEN  ir          drop/VDD 2.7323 % (at most 1) at delaybuf_55_clk

The drc check did not end. Its decks run side by side, and the kernel
stopped three of them for memory (12 to 18 GB each on a 47 GB machine,
with the lane's repair stage and simulations beside them). The levels
check reads the lane's whole run of lane-eco-3, whose verdict was FAIL for
want of a recorded row, and lvs cannot judge inside the lane until the
lane's own run passes. The figures of this run are in runs/signoff.csv.

Two of the misses came from the configuration. The flow's SDC leaves
scan_en and test_mode free for hold repair, and the functional mode read
only that SDC, so test_mode was timed into reset pins. The functional mode
now also reads constraints/top_func_mode.sdc, which holds both at 0. The
top's own crossings were not listed; they now are in signoff/top.toml,
each with its scheme. Run again on the same database with ``--only``
(build/signoff/top-timing and build/signoff/top-crossings2):

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   setup/func/slow_1p08V_125C: -0.72597 ns (at least 0), u_solver/step[1]$_DFFE_PN0P_/Q
     to u_solver/norm[6][12]$_DFFE_PP_/D; 120 of 12502 endpoints miss, by 36.72 ns in all
   (hold and recovery pass; 38 of 39 slack items)

The project's own checks on the final netlists and layouts of top-run-12
and lane-eco-3:

.. code-block:: text

   make flat-timing (scripts/flat_timing.tcl, flow's nominal parasitics,
   functional case analysis of constraints/top_func_mode.sdc)
   mode   corner  setup ns   hold ns
   func   slow      -2.448     0.025  FAIL
   func   fast       3.330     0.004
   shift  slow      12.286     0.025
   shift  fast      16.191     0.004
   clk sinks, limits 5.1 ns and 0.7 ns
   corner  insertion    skew
   slow       4.879     1.351  FAIL   latest u_lane3/u_ref_store/u_write_fifo/entry[3][13]
   fast       2.733     1.037  FAIL   latest u_lane3/u_ref_store/capture[101]

   make die-check (scripts/check_die.tcl)
   die aspect 1.037 (3880 x 3740 um); four lanes; plain channels 0.32 to 3.20 um
   PASS: 6 figures, 0 misses, 0 open

Without the functional case analysis the fast corner's setup read 1.569 ns
(test_mode paths). The flat skew comes mostly from the lanes' own port-register skew (the
write FIFO's entries 1 ns late, lane:clocks). The summed IR drop (ir-sum)
needs the top's whole run to end, and was not run.
