.. ==============================================================================
.. lane-run-35.rst  Buffer chains removed ahead of the lane's setup repair
.. ==============================================================================

=====================================================
lane-run-35: Buffer Chains on the Lane's Last Paths
=====================================================

1 Cause
=======

lane-run-31, the lane's repair stage run whole on lane-run-28's route,
passed sign-off's clocks, electrical and antenna checks and hold, and
missed setup by 0.118 ns on two endpoints that every rebuild since
lane-run-28 has missed (runs/lane-run-30.rst). Sign-off's slow report of
lane-run-31 shows both paths running through chains of buffers in series,
each driving only the next:

- ``u_correlator/u_score/vr[14]`` (-0.075 ns): 29 buffers
  (``rebuffer17577`` to ``rebuffer17544``), all but one within 40 um of
  their driver ``_7698_``, take 3.4 ns between two gates that stand 20 um
  apart.
- ``u_interpolator/lane_term[18]`` (-0.118 ns), from the input
  ``lane_index[1]``: three ``sg13g2_buf_16`` in series behind the port
  buffer, 0.32 ns.

The chains come from the flow's timing repair before routing; they are in
lane-run-28's routed database. The stage's setup repair resizes and swaps
pins only, so it cannot shorten them. A script on lane-run-31's final
database and sign-off's slow extraction found 200 chains of three or more
buffers, five of them ending within 0.3 ns of a miss. Removing all but the
last buffer of those five in the timer (43 buffers) took the flow's slack
from -0.227 to -0.02 ns (the flow's SDC drives ``lane_index`` through a
driving cell and reads that path 0.11 ns worse than sign-off).

2 Change
========

Ahead of each setup repair, in the round and in the final pass, the stage
removes all but the last buffer of each chain of three or more whose end is
within 0.3 ns of a miss (flow/scripts/buffer_chains.tcl,
``ECO_BUFFER_CHAIN``). A chain whose last buffer stands over 300 um from
its driver repeats a long wire and is kept; buffers on a port's net, on a
clock network (the balance buffers ahead of the clock gates are such a
chain) or held by dont_touch are not chain members.

3 Run
=====

lane-run-35 ran the stage whole from lane-run-28's routed database (copied
from the clean-checkout build of release 1.0), then the lane's views
(``make lane-abstract LANE_ABSTRACT_SOURCE=6_final``), at seven threads,
from a copy of the working tree that holds the change above. The stage
took 146 minutes (07:59 to 10:25 with the report, GDS and views).

The round made the same eight clock moves as lane-run-31, put four buffers
beside long-net drivers, and removed 43 buffers from five chains (28 of
29 in ``u_score``, 2 of 3 behind ``lane_index[1]``, 13 in three chains of
``u_correlator/u_refine``). Its setup repair then read +0.11 ns and its
hold repair put in 163 delay cells. The antenna rounds took 271 nets over
the ratio to 7, 1 and none. The final pass read +0.11 ns and -0.00 ns on
its extraction, found no long net and no chain, put in 45 delay cells, and
its antenna rounds took 9 nets to 1.

``signoff --only slack,clocks,electrical,antenna`` (9.5 minutes at four
threads):

==============================  ===============  ===============
Figure                          lane-run-31      lane-run-35
==============================  ===============  ===============
Setup, slow                     -0.118 ns, 2     +0.092 ns
Hold, every corner              +0.046 ns        +0.049 ns
Port-register skew, slow        0.457 ns         0.457 ns
Slew misses                     0                0
Capacitance misses              0                0
Nets over the antenna ratio     0                0
==============================  ===============  ===============

All four checks pass; the clock's latency is 3.045 ns and its skew 0.904 ns
at the slow corner, and clock-pin slew 72 ps. Since this run, the stage's
long-net rule has moved to a file of its own (flow/scripts/long_nets.tcl),
shared with the top, and reads the 2,000 drivers most loaded against their
limit where it read the violators; with no margin in the lane
(``ECO_LONG_NET_CAP_MARGIN`` unset) it takes the same drivers. The final
pass can also run the top's size step (``ECO_SIZING_ROUNDS``), which the
lane leaves unset.

4 Whole sign-off run
====================

``signoff run signoff/lane.toml --record`` on lane-run-35 (every check, 8
jobs, 86 minutes) ends in SIGNOFF PASS with 29 checks passed (frozen,
rebuilt, levels, faults and record not applicable; record wrote its
figures to runs/signoff.csv). drc passed its three items in 5,121 s; lvs,
routing, equiv, rtl, gatesim (24 of 24), coverage, mutants (90.0% and
85.0%; the six survivors are those of design review DR-44), power and IR
passed as on lane-run-26. Its figures against lane-run-26's:

==============================  ===============  ===============
Figure                          lane-run-26      lane-run-35
==============================  ===============  ===============
Setup, slow                     +0.123 ns        +0.092 ns
Hold, fast                      +0.028 ns        +0.049 ns
Port-register skew, slow        0.451 ns         0.457 ns
Cell area                       1,439,740 um2    1,453,940 um2
Wire length                     5,167,460 um     5,177,770 um
Power                           61.15 mW         61.29 mW
==============================  ===============  ===============

lane-run-35 is the first lane signed off whole that the committed flow
builds without named edits: the flow up to routing of the release commit
(lane-run-28's database, from the clean-checkout build) and the repair
stage of this commit's rules.

The run was given the lane's work folder outside the project
(``lane_work=/var/cache/...``), so its report lists no layout file among
its inputs; the top's levels check needs a run of the lane that names them
(runs/top-run-42.rst).

.. image:: ../doc/images/lane_run35.png

*lane-run-35's lane (1,840 x 1,620 um), made by scripts/layout_image.tcl
from its 6_final.odb.*
