.. ==============================================================================
.. lane-run-30.rst  The lane's named edits as rules of the repair stage
.. ==============================================================================

=====================================================
lane-run-30: Named Edits Replaced by Rules
=====================================================

1 Cause
=======

The lane of record, lane-run-26, passed sign-off after three lists of named
edits on routed databases. A clean checkout rebuilds the lane through the
flow alone (lane-run-28), and there it missed setup by 0.340 ns, hold by
0.077 ns and the port-register skew by 0.362 ns, with 3 slew, 4
capacitance and 1 antenna miss (runs/release-1.0.rst). The edits named
cells of lane-run-18, which the rebuilt database does not hold. Each class
of edit is now a rule of the repair stage (flow/scripts/lane_eco.tcl) that
finds its cells on the stage's own extraction, and the stage runs the one
repair round that lane-run-29 tried by hand.

The lane's flow up to routing is unchanged, so each run below starts from
lane-run-28's routed database (5_route.odb, copied from the clean-checkout
build) and runs only the repair stage, its report and its GDS, as the flow
does at seven threads.

2 Rules
=======

The rules stand in for the edits as follows.

======================  ======================================  ===============================================
Miss at lane-run-28     Named edit on lane-run-18 to 26         Rule in the repair stage
======================  ======================================  ===============================================
Port-register skew      Five chains of wire buffers behind      flow/scripts/port_skew.tcl: for the latest
0.862 ns                u_gate_ctrl moved onto earlier nets     register left, a buffer on its clock path takes
                        of the same tree                        a net of the same gated tree within 300 um whose
                                                                pins are clocked earlier, until no register is
                                                                estimated over 0.4 ns after the mean
scan_en to u_gate_ref   The gate's test enable moved to the     flow/scripts/gate_test_enable.tcl: each clock
test enable             first net of scan_en's buffer chain     gate's test enable takes the highest net of the
                                                                chain with room for one more load
Slew and capacitance    A sg13g2_buf_4 beside each of four      After the design repair, a sg13g2_buf_4 beside
                        far drivers                             the driver of every net with a load pin over
                                                                2.1 ns or a driver over its capacitance limit
Setup and hold          Resized fanout buffers, delay cells     One repair round (ECO_REPAIR_ROUNDS = 1, setup
                        on named scan links                     margin 0.1 ns), as lane-run-29
======================  ======================================  ===============================================

On lane-run-28's final database and sign-off's slow extraction, the
port-skew rule made eight moves, which the stage's own extraction repeated
move for move:

.. code-block:: text

   port skew: 9143 registers, mean 3.200 ns, 294 later than 3.600 ns
   port skew: wire17385 moves from clknet_3_1_0_gclk_ctrl to net17454 (192 um), 0.561 ns earlier, 27 late registers under it
   port skew: max_length17358 moves from clknet_1_0_0_gclk_live to net17355 (5 um), 0.200 ns earlier, 198 late registers under it
   port skew: 8 moves, 0 registers still later than 3.600 ns (estimated, latest 3.600 ns)

3 lane-run-30
=============

lane-run-30 ran the round with the first three rules, the slew rule then
taking only pins over the limit. The run stopped after its round, since
the stage's script was changed while the session still read it (STA-0341
at the end of the file), and the antenna rounds ran on its saved database
with ``ECO_RESUME=1``. The round's reroute of 792 nets left 259 nets over
the antenna ratio, and three antenna rounds mended them (259, 3, 0).
``signoff --only slack,clocks,electrical,antenna`` then read the following.

==============================  ===============  ===============  ===============
Figure                          lane-run-28      lane-run-29      lane-run-30
==============================  ===============  ===============  ===============
Setup, slow                     -0.340 ns        -0.246 ns        -0.178 ns
Hold, every corner              -0.077 ns        +0.049 ns        +0.002 ns
Port-register skew, slow        0.862 ns         not run          0.459 ns
Slew misses                     3                3                3
Capacitance misses              4                2                1
Nets over the antenna ratio     1                1                0
==============================  ===============  ===============  ===============

The port-register skew and the antenna check pass. The three setup
endpoints and the three slew pins are the filter tap of
u_interpolator/u_filter/tap[67], whose single-drive driver reaches the
register over 440 um; the stage's extraction read its slew under the limit,
so the rule did not take it. The capacitance miss is the input buffer of
nbr_ret_data[25] (379 fF against 300), whose net an antenna reroute took
round the east edge. Hold came to +0.002 ns at the fast corner on the
seam return registers, from the round's margin of 0.05 ns.

Two changes followed: the slew rule takes any load pin over 2.1 ns
(ECO_LONG_NET_SLEW), and a final pass (ECO_FINAL_PASS) extracts the final
routing once more, applies the slew and capacitance rule and mends hold
under the margin there, routes those nets again and repeats the antenna
rounds.

4 lane-run-31
=============

lane-run-31 ran the repair stage whole with both changes, from lane-run-28's
routed database. The round made the same eight clock moves and put four
buffers beside long-net drivers. Its reroute of 796 nets left 275 nets over
the antenna ratio, and the antenna rounds took them to 9, 2 and none. The
final pass then found no net near its slew limit or over its capacitance
limit, put 48 delay cells on hold paths under the margin, and its own
antenna rounds took 9 nets to 2 and none. The stage took 114 minutes at
seven threads, against 23 minutes for lane-run-28's antenna rounds alone.

==============================  ===============  ===============
Figure                          lane-run-30      lane-run-31
==============================  ===============  ===============
Setup, slow                     -0.178 ns, 3     -0.118 ns, 2
Hold, every corner              +0.002 ns        +0.046 ns
Port-register skew, slow        0.459 ns         0.457 ns
Slew misses                     3                0
Capacitance misses              1                0
Nets over the antenna ratio     0                0
==============================  ===============  ===============

The slack check is the only one of the four to fail. Its two endpoints,
``u_interpolator/lane_term[18]`` from the input ``lane_index[1]`` (-0.118
ns) and ``u_correlator/u_score/vr[14]`` (-0.075 ns), missed in every
rebuild since lane-run-28 (-0.144 and -0.114 ns there) and in lane-run-29's
round on sign-off's extractions. The round's setup repair only resizes
within a footprint and swaps pins, and the kit gives most drive strengths a
footprint of their own, so it resized three cells and swapped pins on six. In lane-run-26 the same
class was met by making the slowest fanout buffer on each such path one
size stronger, by name.

5 lane-run-32 to lane-run-34
============================

The final pass was given a setup repair with the round's moves ahead of
its hold repair. lane-run-32 tried it from lane-run-31's saved round
(``ECO_RESUME=1``). Its route then differed from lane-run-31's from the
first antenna round on (3,951 markers in the first pass against 12,957), so
a resumed stage is not the stage run whole, and lane-run-32 serves as a
trial only. Its pass reported +0.032 ns after six pin swaps, but sign-off
read -0.128 ns on the same two endpoints (antenna, electrical and clocks
passed). The resizer times every net that it touches by wire-load models
(EST-0027) once the stage has read its extraction, so it stops while the
path still misses.

lane-run-34 repeated the pass on lane-run-32's database before the pass,
with sizing across footprints (``MATCH_CELL_FOOTPRINT=0``); it resized two
cells and reported the same +0.032 ns. It was stopped before its route, so
it has no sign-off figure.

lane-run-33 ran the committed stage whole (the final pass with setup
repair) from lane-run-28's route. Up to its final pass it repeated
lane-run-31 exactly (the same clock moves, 275, 9 and 2 nets in the antenna
rounds). The pass read -0.10 ns on its extraction, resized eight cells and
swapped pins on fourteen, and read -0.09 ns after them on the two same
endpoints, so the setup repair in the pass does not close them. The run
had not ended its pass's routes when these records were written, and
sign-off has not judged it.
