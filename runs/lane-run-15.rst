.. ==============================================================================
.. lane-run-15.rst  Repair rounds on kept guides and calibrated estimates
.. ==============================================================================

=====================================================
Runs lane-run-15 to lane-run-19: Closing Lane Setup
=====================================================

1 Cause
=======

lane-run-8 missed setup by 1.92 ns at sign-off on the binning's select
nets, chains of ``sg13g2_buf_1`` that drive 100 to 200 fF each once
routed. The flow's repair after global routing had seen -0.05 ns on them.
Two causes were followed.

- The repair round on the routed lane (lane-run-10 to lane-run-14) moved
  cells it had not meant to move. lane-run-15 repeated the round with the
  kept-guide route of the repair stage, and read -1.79 ns once routed.
  Its worst path ran from ``u_control/nbr_rsp_data[211]`` through output
  buffer ``output6669``, whose nets had grown from 16 and 28 fF to 499 and
  467 fF: the buffer stood 420 um from its pin. The stage had upsized the
  403 output port buffers, legalisation failed on them (DPL-0036), and the
  stage gave them their old masters back and legalised again from where
  the failed try had left every cell. Each retry now starts from the
  positions before the first try (flow/scripts/lane_eco.tcl).
- The flow's estimates ahead of routing read the long nets low.
  ``make cap-calibrate`` (scripts/cap_calibrate.tcl and .py) compares each
  signal net's wire capacitance in lane-run-8's final database with
  sign-off's typical extraction of it.

The calibration printed:

.. code-block:: text

   placement     all nets       88767 nets  summed ratio 1.111  median 1.035
   placement     over 50 fF      4317 nets  summed ratio 1.250  median 1.167
   global_route  all nets       88767 nets  summed ratio 0.972  median 0.670
   global_route  over 50 fF      4317 nets  summed ratio 1.409  median 1.322

The select net ``net9994`` read 111 fF in the placement estimate and 173 fF
in sign-off's slow extraction. The tree and global-route stages now scale
the platform's wire and layer capacitance per corner
(flow/scripts/rc_scale.tcl; ``ESTIMATE_WIRE_CAP_SCALE`` slow 1.40 and fast
1.10, ``ESTIMATE_CAP_SCALE`` slow 1.58 and fast 1.24 in
flow/lane/config.mk): the long nets' ratio times sign-off's corner scale
(1.12 slow, 0.88 fast). One factor overstates short nets, whose wire is
small beside their pins.

2 Runs
======

=============  =========================================  ==================================
Run            Start and change                           Settings
=============  =========================================  ==================================
lane-run-15    lane-run-8's final database, one repair    ``ECO_REPAIR_ROUNDS=1``,
               round on sign-off's parasitics, kept       ``ECO_SETUP_MARGIN=0.1``,
               guides                                     ``ECO_SPEF_SLOW/FAST`` from
                                                          lane-run-8's sign-off, 6 threads
lane-run-16    lane-run-8's tree stage, global route and  committed flow at 6 threads
               detailed route with the scaled estimates
lane-run-17    as lane-run-15, with the legalisation      as lane-run-15
               fix
lane-run-18    lane-run-17's final database, one round    ``ECO_REPAIR_ROUNDS=1``,
               on the stage's own extraction              ``ECO_SETUP_MARGIN=0.1``, 6 threads
lane-run-19    lane-run-16's routed database, one round   as lane-run-18, 5 threads
               and the antenna rounds
lane-run-20    lane-run-18's final database, one round    as lane-run-18, 5 threads
=============  =========================================  ==================================

lane-run-15 was stopped in its antenna rounds once its worst path had
been traced. In lane-run-17 the round resized 250 cells (all up), swapped
pins on 38, added 41 buffers for slew and capacitance and 67 for hold, and
read -0.13 ns on sign-off's parasitics before routing. The port buffers'
legalisation failed as before and they kept their old masters. 707 nets
were routed again: 90,921 nets kept their guides and 256 took those of a
fresh global route, and the detailed router ended its fifth pass with no
marker in 8 minutes 55 seconds (lane-run-12 had 2,865 markers after seven
passes). Two antenna rounds put 15 diodes on four nets.

lane-run-18 read -0.58 ns on its own extraction, resized 33 cells,
swapped pins on 14 and added 3 buffers and 2 hold buffers (-0.14 ns before
routing), and routed 92 nets again; no net was over the antenna ratio.

lane-run-16's repair after global routing read -2.88 ns on the scaled
estimate (TNS -3,870 ns on 6,856 endpoints; lane-run-8 -1.14 ns), resized
1,900 cells, added 527 buffers and removed 26, and ended at -1.24 ns
(TNS -275 ns); it added one hold buffer (lane-run-8: 244). The step took
21 minutes. Detailed routing ended with no marker. The repair stage read
the routed lane at -0.21 ns and hold at -0.05 ns on its own extraction
(lane-run-8: -1.92 ns and -0.05 ns on the same reading), and was stopped
in its first antenna round (268 nets) so that lane-run-19 could run the
committed stage on the same routed database.

3 Sign-off
==========

Each run was judged by ``signoff`` with every check but the bench group
and drc. Slack is at the slow corner.

===================  ==============  ==============  ==============
Figure               lane-run-8      lane-run-17     lane-run-18
===================  ==============  ==============  ==============
Setup                -1.92 ns        -0.50 ns        -0.25 ns
Endpoints missing    1,027           298             4
Setup TNS            -369.2 ns       -71.2 ns        -0.47 ns
Hold, worst corner   -0.048 ns       met             met
Slew misses, slow    31              16              16
Capacitance, slow    4               1               1
Port-register skew   0.78 ns         0.78 ns         0.79 ns
===================  ==============  ==============  ==============

In lane-run-17, 272 of the 298 endpoints were scan enable pins in the
functional mode, where ``scan_en`` stays free: its tree of ten buffers,
one of them ``sg13g2_buf_1`` driving 119 fF, took 3.7 ns after the port's
4.35 ns budget. lane-run-18's worst paths run from
``u_ref_store/u_write_queue/read_ptr[1]`` through a chain of
``sg13g2_buf_1`` fanout buffers to ``u_ref_store/write_data``, and one
ends on ``u_gate_ref``'s scan enable (-0.065 ns). The capacitance miss is
an SRAM output (``u_ref_bank1`` ``A_DOUT[49]``, 65.7 fF against its
64 fF limit); the slew misses are the read path's select nets of
lane-run-8, unchanged.

lane-run-19 and lane-run-20 stopped at the first iteration of their setup
repair with a segmentation fault of OpenROAD:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
   6# rsz::SizeUpMove::doMove(sta::Path const*, float)

In both, the design repair ahead of it had inserted no buffer (lane-run-19
resized six cells, lane-run-20 none), where lane-run-17 and lane-run-18
had inserted 41 and 3. The cause was not found further, so the committed
configuration keeps ``ECO_REPAIR_ROUNDS = 0``: a clean build of the lane
runs the calibrated flow (as lane-run-16) and the antenna rounds.

4 Outcome
=========

lane-run-18 is the lane of record. Its setup miss is -0.25 ns on four
endpoints where lane-run-8 missed by 1.92 ns on 1,027, and hold is met at
every corner. Its drc (``signoff run --only drc -j 3``, the kit's main and
extra rules, beside other runs) passed in 3,368 s, with the kit's SRAM
taken as a black box. ``scripts/scan_shift.sh lane`` shifted 8 of 8 chains (1,142
and 1,143 flops). The slew misses on the read path's select nets and the
port-register skew are as in lane-run-8. lane-run-16 showed that the
calibrated estimates alone take the routed lane to -0.21 ns before any
repair round; no sign-off run judged it, and its hold (-0.05 ns on the
stage's extraction) was not repaired.
