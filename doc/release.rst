.. ==============================================================================
.. release.rst  Release note of LEVEE-DRE 1.0
.. ==============================================================================

==========================
LEVEE-DRE Release 1.0
==========================

1 Release
=========

Release 1.0 of LEVEE-DRE is commit cd869a3. It holds the RTL of both
levels as revised after the first full pass (unchanged since commit
4b29da6), the flow of the lane partition ``levee_lane`` and of the top
``levee_dre``, their constraints, the testbench and the project's own
checks. The release is not signed off. Its ``make signoff`` on a clean
checkout rebuilds both levels through the flow alone, and neither rebuilt
level passes ``signoff``. The databases of record, lane-run-26 and
top-run-37, pass whole and release sign-off runs, but they were made by
repair rounds and lists of named edits on routed databases of earlier
commits, which this commit cannot rebuild.

2 Release Run
=============

``make signoff`` ran once on a clean checkout of cd869a3
(runs/release-1.0.rst). It built lane-run-28 and top-run-38, ran ``signoff``
on each and every own check, and built both hand-offs. The following table
gives each step's result.

=====================  ======  ===================================================
Step                   Result  Figure
=====================  ======  ===================================================
Lane and top builds    PASS    lane-run-28 and top-run-38 to GDS
Lane sign-off          FAIL    24 checks passed; slack, clocks, electrical,
                               antenna and record failed
Top sign-off           FAIL    25 checks passed; slack, electrical, antenna,
                               levels and record failed
Strict antenna deck    FAIL    1,756 markers on the top's GDS
Flat timing            FAIL    setup -0.709 ns, clk insertion 6.06 ns and skew
                               1.43 ns at the slow corner
Scan shift             PASS    38 of 38 chains
Four-state reset       PASS    4 of 4
Lane floorplan         PASS    0 misses, 2 open (utilisation, logic density)
Die                    PASS    0 misses, 2 open (plain stretches of the arms)
IR drop summed         PASS    VDD 0.577%, VSS 0.195%
Idle-to-full power     PASS    3.7%
Hand-offs              PASS    both levels written and read back
=====================  ======  ===================================================

The run took 245 minutes and ended with 14 steps, 4 of them failed.

3 Status
========

The following table gives what is closed and what is open, with the
figure of the release run and that of the databases of record.

==============================  ======================================  ==================================
Item                            Release run                             Databases of record
==============================  ======================================  ==================================
Function (bench, coverage,      closed                                  closed
mutants, gate-level runs)
Clock-gate enable rules         closed by ``make gate-check`` after     not checked then
                                the release commit, same RTL
Lane timing                     open: setup -0.340 ns, hold             closed (+0.123, +0.028 ns,
                                -0.077 ns, port skew 0.862 ns           skew 0.451 ns)
Top timing                      open: setup -0.434 ns                   closed (+0.121, +0.052 ns)
Slew, capacitance, fanout       open at both levels                     closed
Antenna, sign-off's check       open: lane 1 net, top 120               closed
drc, lvs, routing               closed at both levels                   closed
Strict antenna deck             open: 1,756 markers                     open: 70 markers, 14 gates
Flat clock through both levels  open: 6.06 and 1.43 ns (slow)           open: 5.28 and 0.92 ns (slow)
Lane utilisation and density    open: 54.6% and 71.1%                   open: the same
Arms' plain stretches           open: 287.28 and 204.48 um              open: 498.96 and 204.48 um
IR drop and power ratio         closed                                  closed
==============================  ======================================  ==================================

Each open item of the record stands in signoff/pending with its cause,
and so does the release's rebuild (``release_rebuild``).

4 Hand-off Views
================

``make handoff-lane`` and ``make handoff-top`` write each level's GDS,
LEF with antenna values, netlist, Liberty and SPEF at the slow, typical and
fast corners and SDC of the ``func`` and ``shift`` modes into
build/handoff, and read each view back (integration datasheet, section 2).
The release run built both from lane-run-28 and top-run-38. These views
rebuild from the release commit but carry the misses of section 3. The
views of lane-run-26 and top-run-37, whose figures the integration
datasheet gives, were built by the same targets from the databases of
record and are not rebuilt from this commit.

5 Rebuilding
============

A clean checkout rebuilds the release with

::

    make signoff

which needs the ``signoff`` sign-off command, OpenROAD-flow-scripts with
the ihp-sg13g2 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3, with ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set. On 15 cores and 48 GB the release run took
245 minutes, with the two chains side by side. The summary is build/signoff/summary.txt, one line a step,
and the target fails unless every step passes.

6 Runs Behind the Figures
=========================

The following table names the run behind each group of figures.

=======================================  ========================================================
Figures                                  Run
=======================================  ========================================================
Release run                              make signoff on cd869a3: lane-run-28, top-run-38
                                         (runs/release-1.0.rst)
Databases of record, lane                lane-run-26 (runs/lane-run-21.rst)
Databases of record, top                 top-run-37 (runs/top-run-33.rst)
Function: bench, coverage, mutants       both the release run and the whole runs of record, on
                                         the RTL of commit 4b29da6
Clock-gate enable rules                  make gate-check in CI of commit 8887164, same RTL
=======================================  ========================================================
