.. ==============================================================================
.. release-1.0.rst  Release 1.0 rebuilt from a clean checkout
.. ==============================================================================

==================================================
Release 1.0: make signoff on a Clean Checkout
==================================================

1 Cause
=======

The release's figures must come from one ``make signoff`` on a clean
checkout of the release commit. Run one step after another, the target
would have taken about six and a half hours, longer than a session. Commit
cd869a3 runs its steps as two chains side by side where neither needs the
other: the lane's sign-off run beside the top's flow, and the checks that
read the routed top beside the top's sign-off run. Each step writes one
line to build/signoff/summary.txt, and a step whose inputs failed is listed
as not run.

2 Run
=====

The run is a clone of commit cd869a3 in an empty folder, with an empty
HOME and only the tools' paths set, started at 20:23 on 2026-12-26. Its
builds are lane-run-28 (synthesis to GDS and views, 91 minutes) and
top-run-38 (64 minutes). ``signoff`` ran at four cores for each level. The
summary follows.

==============  ======  ==================================================================
Step            Result  Summary line, shortened
==============  ======  ==================================================================
x-check         PASS    x check: 4 passed, 0 failed
lane-build      PASS    synthesis to GDS, repair stage and views of lane-run-28
top-build       PASS    synthesis to GDS and repair stage of top-run-38
lane-check      PASS    0 misses, 2 open (utilisation 54.6%, logic density 71.1%)
scan-shift      PASS    scan shift: 38 passed, 0 failed
die-check       PASS    8 figures, 0 misses, 2 open (the arms' plain stretches)
signoff-lane    FAIL    SIGNOFF FAIL lane: 24 passed; failed: antenna, slack, clocks,
                        electrical, record
signoff-top     FAIL    SIGNOFF FAIL top: 25 passed; failed: antenna, slack, electrical,
                        levels, record
handoff-lane    PASS    build/handoff/lane written, every view read back
antenna-strict  FAIL    ANTENNA FAIL: 1756 markers
flat-timing     FAIL    flat timing: 1 passed, 5 failed
ir-sum          PASS    2 rails, 0 misses, 0 open
handoff-top     PASS    build/handoff/top written, every view read back
power-ratio     PASS    ratio 3.7 % (limit 15 %)
==============  ======  ==================================================================

The run ended at 00:28 on 2026-12-27, after 245 minutes, with "FAIL: 14
steps, 4 failed". Its summary lines for the builds and the top's hand-off
show a stray line of the step's log (a word of an extraction message, and
a message of the shell's calculator from the flow's parse with the die
blanked). The choice of summary line was corrected after the release
commit. The record check
fails at both levels because the figures differ from runs/signoff.csv,
which holds the runs of record.

3 Figures
=========

The table below compares the rebuilt levels with the databases of record,
lane-run-26 and top-run-37, whose whole and release sign-off runs pass.

==================================  ==========================================  =============================
Figure                              Release run                                 Record
==================================  ==========================================  =============================
Lane setup, slow                    -0.340 ns, 4 endpoints, filter taps of      +0.123 ns
                                    ``u_interpolator``
Lane hold                           -0.077 ns (slow), -0.066 ns (fast, 30       +0.028 ns
                                    endpoints), ``ref_data`` to ``wr_data``
Lane port-register skew             0.862 ns (slow), 0.523 ns (typ)             0.451 ns
Lane slew and capacitance           3 and 4 pins                                none
Lane nets over the antenna ratio    1 (``live_data[27]``, 223)                  none
Lane drc, lvs, routing              pass (drc 3,240 s)                          pass
Lane power, workload                61.4 mW                                     61.2 mW
Top setup, slow                     -0.434 ns, 77 endpoints, ``u_solver``       +0.121 ns
                                    accumulator
Top hold, fast                      +0.060 ns                                   +0.052 ns
Top slew, capacitance, fanout       38, 23 and 2 pins                           none
Top nets over the antenna ratio     120                                         none
Top drc, lvs, routing, clocks       pass                                        pass
Top power, workload                 270.7 mW                                    269.4 mW
Strict antenna deck                 1,756 markers                               70 markers on 14 gates
Flat setup and hold, slow           -0.709 and -0.026 ns                        +0.121 and +0.125 ns
Flat hold, fast                     -0.035 ns                                   +0.029 ns
Flat clk insertion and skew, slow   6.06 and 1.43 ns                            5.28 and 0.92 ns
Flat clk insertion and skew, fast   2.63 and 0.58 ns                            2.34 and 0.42 ns
IR drop summed, VDD and VSS         0.577% and 0.195%                           0.562% and 0.195%
Idle-to-full standard-cell power    3.7% (17.2 and 459.0 mW)                    3.7% (16.7 and 456.9 mW)
Scan shift                          38 of 38 chains                             38 of 38
Longest plain stretch of the arms   287.28 um (south-to-north), 204.48 um       498.96 and 204.48 um
==================================  ==========================================  =============================

The flat figures are from ``make flat-timing`` on sign-off's extractions,
run again after the release run with the extraction of each corner named,
as the figures of record were. The run's own step had read the flow's
nominal extraction, since its default looked for sign-off's files under
names that sign-off does not use (setup -0.168 ns, insertion 5.92 ns and
skew 1.37 ns at the slow corner, also a fail). The default was corrected
after the release commit.

Both hand-offs were written and read back. The lane's netlist holds the
five banks of the integration datasheet's replacement table
(``u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro`` and
``u_live_store/u_live_bank/u_macro``), and the top's the four lanes
``u_lane0`` to ``u_lane3``. The readback's setup and hold equal the
sign-off runs' (lane -0.340 and -0.077 ns, top -0.434 ns and +0.060 ns at
the fast corner).

4 Why the Rebuild Misses
========================

The flow alone rebuilds what the databases of record held before their
repair rounds and lists of named edits: lane-run-28 misses in the same
classes as lane-run-18 did (setup, hold at the port registers, the port
registers' clock skew, a few slews and capacitances, one net over the
antenna ratio), and top-run-38 as top-run-19 to top-run-23 did. The lists
of named edits (flow/lane/eco_edits*.tcl, flow/top/eco_edits*.tcl) name
cells and nets of those earlier databases, which the rebuilt databases do
not hold under the same names, so ``make signoff`` does not apply them.
The databases of record were made by the committed flow and scripts of
earlier commits, each step recorded in runs/, and cannot be rebuilt from
this commit alone.

5 Not Run
=========

``signoff --release`` was not run on lane-run-28 or top-run-38, because
their whole runs already fail. The lock check was not applicable in this
run, since the clone had no locked limits beside it. It passes in the
clean-clone CI runs, which have them, and passed in the whole runs of
record. The clock-gate enable check
(``make gate-check``) landed after the release commit and is not among the
run's steps; it passes in CI on the same RTL (commit 8887164).

6 A Repair Round on the Rebuilt Lane
====================================

To judge how much of the gap a flow step can close, lane-run-29 ran the
lane's repair stage once more on lane-run-28's final database, with one
repair round on sign-off's extractions of that database
(``ECO_REPAIR_ROUNDS=1``, ``ECO_SETUP_MARGIN=0.1``, ``ECO_SPEF_SLOW`` and
``ECO_SPEF_FAST``, 7 threads), as lane-run-15 to lane-run-18 did. The
round took setup from -0.49 to -0.22 ns on those extractions, inserted 118
hold buffers and 24 for slew and capacitance, and routed with no marker
after two antenna rounds. ``signoff --only slack,electrical,antenna`` then
read the following.

==============================  ===============  ===============
Figure                          lane-run-28      lane-run-29
==============================  ===============  ===============
Setup, slow                     -0.340 ns, 4     -0.246 ns, 3
                                endpoints        endpoints
Hold, every corner              -0.077 ns        +0.049 ns
Slew misses                     3                3
Capacitance misses              4                2
Nets over the antenna ratio     1 (223)          1 (218.5)
==============================  ===============  ===============

The worst setup path now runs from ``scan_en`` to the test enable of
``u_gate_ref``, and the slew misses stay at the filter taps of
``u_interpolator``. The port-register skew, the clocks check, drc and the
rest were not run on lane-run-29, and the round is not in the committed
configuration (``ECO_REPAIR_ROUNDS`` stays 0, for the crashes recorded in
runs/lane-run-15.rst). The clock-skew edits of lane-run-21 to lane-run-26
have no counterpart in the flow.
