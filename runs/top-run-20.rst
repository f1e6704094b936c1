.. ==============================================================================
.. top-run-20.rst  Repair rounds on the routed top of top-run-19
.. ==============================================================================

==============================================
Runs top-run-20 to top-run-23: Repair Rounds
==============================================

1 Cause
=======

top-run-19's repair stage repaired setup on its own nominal extraction to
-0.08 ns, routed the whole top again from a fresh global route, and then
read -0.17 ns; sign-off read -0.71 ns on the same routing. Two causes:

- Sign-off times the slow corner at maximum RC, which on this kit is the
  nominal extraction with every capacitance scaled by 1.12 (0.88 at the
  fast corner; the C_UNIT of its SPEF). The stage read the nominal file at
  both corners. It now reads its own extraction at each corner's scale
  (``ECO_CAP_SCALE``, flow/scripts/spef_scale.tcl).
- The whole route that followed the repair changed every net's routing.

These runs are further rounds of ``make top-eco`` on a copy of a final
database (``ECO_DATABASE`` on 6_final.odb), with sign-off's parasitics of
that database (``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``), a setup margin of
0.1 ns and seven threads, on lane-run-8's views. A first try on
top-run-19's final database had stopped on EST-0104: the fill cells were
removed after the parasitics were read. They are now removed first.

2 Runs
======

top-run-20, from top-run-19's final database. The hold step added one
buffer. The setup step gave 34 scan inputs a port buffer of their own
(their nets' antenna diodes were counted as logic; diodes no longer count),
added 230 buffers in 98 nets and resized 21 cells for slew, capacitance
and fanout, and resized 34 cells, swapped pins on 24 and split one load
for setup: -0.71 to -0.31 ns on sign-off's parasitics. The antenna step
put 189 diodes on 124 nets. Three incremental routes each stopped on a pin
without access point (DRT-1231: ``u_solver/_04997_``,
``u_solver/_02263_``, then 31 nets), and the third try routed the whole
top from a fresh global route, whose antennas took 268 diodes, in twelve
passes to no marker.

top-run-21 and top-run-22, from top-run-20's final database, with
``ECO_ROUTE_KEEP_GUIDES=1`` (nets keep their global route guides) and
``SETUP_MOVE_SEQUENCE=unbuffer,sizeup,swap,buffer,clone`` (no load
splitting, which had given ``u_seam23/split7111`` a fanout of 24). The
repair reached +0.11 ns on sign-off's parasitics. The incremental routes
again stopped on DRT-1231 (``u_regs/net2793``, ``u_solver/_02263_``), and
the whole top was routed in detail on the kept guides. top-run-22 kept only
the guides that reach every pin of their net. Both left the same 60 nets
open: these nets had no guides, and the global route that was to give them
guides routed none. A test on top-run-22's database showed the cause: an
incremental global route in a session that has run no global route of its
own routes no net marked by connecting a pin again, nor one whose cell was
moved in place (GRT-0014, "Routed nets: 0"). Where the stages marked
nets so in such a session (the top's incremental route, the lane's kept
guides), they routed none. Edits made after the start of the incremental
route (the lane's repair and antenna rounds) do count; marks made after a
fresh global route in the same session (the diodes of the top's whole
route) were not tested.

top-run-23, from top-run-20's final database as top-run-22, with the route
step changed: the whole top is routed globally afresh (14 s), and every
net with wires, or whose kept guides reach its pins, takes its old guides
back (flow/scripts/eco_guides.tcl). The others (5,845 on the last try)
keep the fresh route's guides.

3 Results
=========

Setup is at the slow corner and hold at the fast corner. The stage's
figures are its own extraction read at each corner's capacitance; sign-off
read the same figures on top-run-20 (-0.58 ns both).

=============  ===============  ===========  ========  =======  ============  ===========  ==========
Run            Setup, ns        TNS, ns      Hold, ns  Slew,    Capacitance,  Antenna      Routing
               (endpoints)                             slow     slow          nets
=============  ===============  ===========  ========  =======  ============  ===========  ==========
top-run-19     -0.71 (94)       -22.2        +0.045    76       32            128          clean
top-run-20     -0.58 (95)       -15.99       +0.060    27       30            88           clean
top-run-21     -0.21 (3)        -0.22        +0.057    25       9             59           60 opens
top-run-22     -0.21 (3)        -0.22        +0.057    25       9             59           60 opens
top-run-23     -0.51 (12)       -1.37        +0.054    24       11            98           clean
=============  ===============  ===========  ========  =======  ============  ===========  ==========

The figures of top-run-19 to top-run-22 are sign-off's (``signoff run
signoff/top.toml -D top_work=... -D lane_work=build/lane-r8``, the timing,
electrical, antenna, routing and parasitics checks; top-run-22 with every
check but the bench group, ``--record``). In top-run-21 and top-run-22 the
worst path runs from ``u_seam23/left_ret_valid`` into lane 2's
``nbr_ret_data[170]``; the recovery miss of top-run-19 is gone from
top-run-20 on.

4 top-run-23
============

The repair reached +0.11 ns on sign-off's parasitics, as in top-run-22.
The first try of the route stopped on DRT-1231 (``u_regs/net2793``), and
the second took every wire off and routed the whole top in detail, 34,836
nets on their own guides and 5,845 on those of the fresh global route, in
ten passes to no marker (21 minutes at eight threads; the first attempt of
the run was stopped by the kernel for memory beside a drc run, and the
stage was resumed from its antenna step with ``ECO_RESUME=1``). Its report
step kept an older report and printed no figures; sign-off's follow.

``signoff`` (every check but the bench group and drc, ``--record``,
build/signoff/top-r23): 19 pass, among them routing (no open, short or
marker), parasitics, clocks, macros, grid, ir, power (24.8 mW), gatesim
(24 of 24), equiv and rtl. Open: setup -0.51 ns on 12 of 12,384
endpoints (TNS -1.37 ns), the worst on the bounded crossing from
``u_regs/port_addr[7]`` (``cfg_clk``) to ``u_regs/core_rdata[4]``
(``clk``), whose ``sg13g2_o21ai_1`` drives 148 fF with 2.2 ns of slew;
recovery is met; 24 slew and 11 capacitance misses at the slow corner (3
at the typical), none of fanout; 98 antenna nets; lvs matches every net
and pin of the top (the lane's inside is not judged); levels; goals
errs on the bench figures, which a run without the bench group does not
measure. The routing of the 5,845 nets that took fresh guides changed,
and the worst path moved to the register port's crossing (-0.51 ns, where
top-run-22 read -0.21 ns with 60 nets open); whether its nets are among
those 5,845 was not checked.

Own checks on top-run-23 with lane-run-8: ``scan_shift.sh top`` 38 of 38
chains shift; ``make ir-sum`` on both sign-off reports sums VDD 0.549% and
VSS 0.152%; ``make flat-timing`` on the final netlists with sign-off's
extractions (maximum RC at the slow corner, minimum at the fast) gives the
lane's own setup -1.920 ns and hold -0.048 ns as the worst, clock insertion
5.623 ns and skew 1.273 ns at the slow corner (limits 5.1 and 0.7 ns,
latest at ``u_lane1/u_control/wr_word[3]``), and 2.405 and 0.487 ns at the
fast corner; ``make handoff-top`` wrote and read back every view.

top-run-23 is the top of record. Its drc is reported in section 5.

5 Top drc
=========

The top's drc (``signoff run ... --only drc -j 2``, build/signoff/top-r23-drc),
with the kit's main rules only, ran alone on top-run-23's GDS.
Its GDS-to-database step took seven minutes; the first tiled deck
(``front``) then read and derived layers for 43 minutes and had executed
19 rules at 22 GB when it was stopped for the landing. No marker
count exists, and top drc stays not run. On top-run-22 the same decks,
three side by side (two tiled at 18 and 10 GB, one whole), were stopped
by the kernel for memory beside this session's repair run. A whole run
needs the machine alone for an unknown time over an hour.
