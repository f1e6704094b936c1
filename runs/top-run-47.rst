.. ==============================================================================
.. top-run-47.rst  The top of the mended frame control
.. ==============================================================================

==================================================================
lane-run-36 and top-run-47: The Top of the Mended Frame Control
==================================================================

1 Cause
=======

Commit 0df7fde changed the top's RTL in three places. The sensor FIFO
keeps its contents through a sensor reset and passes the reset on as a
marker behind the beats taken before it. The frame control counts its
frames modulo 16 and drops a live frame that starts while eight wait. A
cut that reaches the core after a frame's shift command leaves that frame
as it is, and one during its passes restores the previous frame's
parameters before the shift. Each change has a bench run that fails before
it and passes after (freeze note of runs/README.rst). The lane's RTL did
not change. The top had to be laid out again, and since no database of an
earlier run was at hand, the lane was rebuilt with it.

2 Runs
======

lane-run-36 is the committed lane flow from a clean start: ``make
lane-synth`` to ``make lane-route`` at eight threads (20:26 to 22:52, the
route slowed by the top's route and a CI run beside it), then ``make
lane-eco`` at seven threads (22:52 to 02:37). Its round made the same edits as
lane-run-35's (43 buffers removed from the same five chains, antenna
rounds from 271 nets over the ratio to 7, 1 and none), so the flow
repeats lane-run-35 at its fixed thread counts.

top-run-47 is the committed top flow on the RTL of commit 0df7fde, run
beside the lane to save time:

- synthesis and floorplan on the views of the placed lane (20:40 to
  20:42);
- placement, clock tree and route on the views of the lane's clock tree
  (``LANE_ABSTRACT_SOURCE=4_cts``, 20:52 to 22:06), through the flow's
  ``do-`` steps so that the newer views did not start the top again from
  synthesis. A first placement on the placed lane's views was stopped,
  since its timing repair chased -13 ns at ``scan_en`` into lanes without
  a clock tree;
- the repair stage (``make top-eco``) on the routed lane's views
  (``LANE_ABSTRACT_SOURCE=5_route``, 22:54 to 02:08).

The route left 185 markers (130 shorts, 55 spacing) at three spots of
seam logic (``u_seam01``, ``u_seam12``, ``u_seam23``). The repair stage's
round routed the whole top again from a fresh global route with 1,897
diodes and left 4 markers and 113 nets over the antenna ratio. Five
antenna rounds took them to 0 markers and 2 nets, and the sizing round
made 214 cells stronger (flow's setup -0.444 to -0.435 ns), put 17
buffers beside long-net drivers and took the antenna nets to none. The
stage's GDS step failed, since the lane's final GDS did not exist yet;
``make top-relink`` writes it once the lane's views are final.

3 Results
=========

``signoff --only slack,electrical,antenna`` on top-run-47 with the routed
lane's views (3 minutes at six threads):

==============================  ===============  ===============
Figure                          top-run-44       top-run-47
==============================  ===============  ===============
Setup, slow                     +0.188 ns        -0.674 ns, 45
Hold, every corner              +0.056 ns        +0.003 ns
Slew and capacitance misses     0                0
Nets over the antenna ratio     0                0
==============================  ===============  ===============

The setup miss is in the solver's accumulator, as in the release's
rebuild (top-run-38): the worst path runs from
``u_solver/product_clear`` through its fanout tree and the adder into
``u_solver/c11[11]`` and passes a chain of 30 single-load buffers
(``rebuffer7011`` to ``rebuffer7018`` and on), 0.12 to 0.14 ns each. The
stage's own setup repair in its first round made the chain: the routed
top (5_route.odb) holds no chain of single-load buffers in ``u_solver``,
and the first round's setup database holds three, of 23, 29 and 35
(runs/top-run-48.rst). The lane's stage
removes such chains ahead of each setup repair (runs/lane-run-35.rst,
``ECO_BUFFER_CHAIN``); the top's stage does not, and its sizing round
cannot shorten them. That is the next change to the top's stage.

``signoff --only slack,clocks,electrical,antenna`` on lane-run-36 (12
minutes at six threads) passes all four with lane-run-35's figures to the
picosecond: setup +0.092 ns, hold +0.049 ns, port-register skew 0.457 ns,
clock latency 3.045 ns and skew 0.904 ns at the slow corner, no slew,
capacitance or antenna miss. The lane's stage ran from 22:52 to 02:37
(225 minutes beside the top's stage, 146 for lane-run-35).

``make flat-timing`` read top-run-47's final netlist with sign-off's slow
and fast extractions, first beside lane-run-36's routed netlist without
extraction (the lane's stage had not ended), then beside its final netlist
and sign-off's extractions. The comparator paths start and end in the
top, and both runs read the same figures for them. The second run's
functional sessions give the following; its shift-mode sessions had not
ended at the close of the session and are not reported.

==================================  ===============  ===============  ========
Figure                              Slow             Fast             Limit
==================================  ===============  ===============  ========
Comparator valid after clk port     6.854 ns         2.996 ns         4.535 ns
Setup, functional mode              -0.688 ns        +3.817 ns        0 ns
Hold, functional mode               +0.150 ns        +0.003 ns        0 ns
clk insertion delay                 5.727 ns         2.477 ns         5.1 ns
clk skew                            1.069 ns         0.427 ns         0.7 ns
==================================  ===============  ===============  ========

The worst port is ``cmp_data[0]`` at both corners. At the slow corner its
register takes the clock 4.901 ns after the port edge, its output rises
0.357 ns later, and the ``sg13g2_buf_2`` before the port and the wire to
it add 1.004 and 0.592 ns. The slow corner misses by 2.319 ns. The
register stands at the top tree's mean arrival, from which the functional
SDC counts the port budgets, so sign-off's slack on the same path is
+2.368 ns. The flat setup miss is the accumulator path of section 3. The
latest clk sinks are lane 3's ``u_control`` registers, the earliest lane
0's reference write path, as on the earlier pairs (``flat_clock`` in
signoff/pending).

4 Not run
=========

No whole ``signoff`` run was made on lane-run-36 or top-run-47: with the
lane's stage ending at 02:37, neither run would have ended within the
session, and the top's levels and lvs checks need the lane's whole run
first. ``make top-relink``, the top's drc, lvs, bench, gate-level
simulation, coverage and mutants on the layout, scan shift, IR drop, the
hand-offs and the strict antenna deck were not run on these databases.

.. image:: ../doc/images/top_run47.png

*top-run-47's top (4,106.4 x 3,675.06 um) after its repair stage, made by
scripts/layout_image.tcl from its 6_final.odb.*
