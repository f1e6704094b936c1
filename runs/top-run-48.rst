.. ==============================================================================
.. top-run-48.rst  The mended frame control's top, repaired and relinked
.. ==============================================================================

==========================================================================
lane-run-36, top-run-48 and top-run-49: The Mended Top Repaired and Judged
==========================================================================

1 Cause
=======

top-run-47 (runs/top-run-47.rst), the first layout of the top RTL of
commit 0df7fde, missed setup by 0.674 ns on 45 endpoints into the solver's
``c11`` accumulator, behind a chain of single-load buffers. Neither level
of the current RTL had had a whole ``signoff`` run.

2 The lane: lane-run-36's whole run
===================================

``signoff run signoff/lane.toml --record -j 8`` on lane-run-36 (03:20 to
05:40, beside the top's repair stage) ends in SIGNOFF PASS with 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable). drc
passed its three items in 7,676 s, lvs every net and pin, gate-level
simulation 24 of 24, coverage 99.8% and 99.5%, mutants 90.0% and 85.0%
with the six survivors of design review DR-44. record wrote its 24
figures to runs/signoff.csv, and the file did not change: lane-run-36
repeats lane-run-35 in every recorded figure (setup +0.092 ns, hold
+0.049 ns, cell area 1,453,940 um2, wire length 5,177,770 um, power
61.29 mW).

On the same database:

- ``make handoff-lane`` wrote and read back every view (GDS, LEF with 520
  pins' antenna models, netlist, Liberty and SPEF at three corners, SDC of
  both modes). The readback's setup and hold at the slow corner, +0.092 and
  +0.150 ns, and hold at the fast corner, +0.049 ns, equal sign-off's.
- ``scripts/scan_shift.sh lane`` (the lane half of ``make scan-shift``):
  8 of 8 chains shift.
- ``make x-check``: 4 passed, 0 failed.

3 The top's repair stage: top-run-48
====================================

Commit 987f1db adds the lane's buffer-chain rule to the top's repair stage
(``ECO_BUFFER_CHAIN`` 3, margin 0.3 ns, reach 300 um, flow/top/config.mk),
ahead of the first round's setup repair and of the sizing round's size
step. ``make top-eco`` at six threads ran it on top-run-47's routed top
(5_route.odb) with lane-run-36's final views (03:20 to 06:10).

- The first round removed no chain: the seven within 0.3 ns of a miss
  were three-buffer repeaters of ``u_regs``, 968 to 1,191 um from their
  drivers, which the reach keeps. The routed top holds no chain of
  single-load buffers in ``u_solver``. The round's own setup repair made
  chains of 23, 29 and 35 there (the round's setup database holds them),
  as it had on top-run-47, whose record had named the flow's repair
  before routing as their source.
- The sizing round removed 122 buffers from five chains of 4 to 36
  buffers in ``u_solver``, whose last outputs stood at -0.553 to -0.952 ns
  on the round's extraction. Its size step then made 87 cells stronger
  and read +0.177 ns. After its route the stage read +0.20 ns on its own
  extraction, where the antenna rounds before it had read -0.95 ns.
- Antenna rounds: 130 nets over the ratio after the first round's whole
  route, then 11, 1, 1 and 1; 21 after the sizing round's route, then none;
  3 after the long-net round, then none. No router marker after any
  route.

``make top-relink`` then brought the lane's antenna values into the
database, as the committed target did at the time (scripts/
lane_master_antenna.py), and wrote its report and GDS.

A whole ``signoff run signoff/top.toml --record -j 8`` on top-run-48 was
stopped after 28 minutes, once two of its checks had failed:

==============================  ===============  ===============
Figure                          top-run-47       top-run-48
==============================  ===============  ===============
Setup, slow                     -0.674 ns, 45    +0.202 ns
Hold, fast                      +0.003 ns        +0.003 ns
Slew and capacitance misses     0                0
Nets over the antenna ratio     0                69
macros                          not run          fail (levee_lane's LEF)
==============================  ===============  ===============

Every other check that had ended passed: bench 17 of 17, coverage 99.2%
and 98.0%, crossings 10 of 10, clocks, gate-level simulation 24 of 24,
routing, equiv, placement, grid, parasitics, corners, constrained,
exceptions and sdc. The hold figure is sign-off's fast corner, on the
top's functional mode.

Both failures have one cause. The top was placed and routed on the
lane's clock-tree views (runs/top-run-47.rst), and its database kept that
lane master. Its obstructions begin 4.8 um east of the lane's west edge,
where the routed lane's begin at 4.175 um, and its pins' antenna areas
hold no input wire of the routed lane. The relink of the time set the
gate and diffusion areas only: the database offers no call to change a
master's obstructions or metal areas. With the routed lane's values, 67
lane inputs and two top gates were over the ratio. A top built as ``make
signoff`` builds it reads the lane's final views from synthesis on and
does not meet this.

4 The relink and a round: top-run-49
====================================

Commit 4e7a588 makes ``make top-relink`` replace the lane's master: the
lane's LEF is read into a library of its own, the four lane instances
move onto its master with their places, pins and wires, and the old master
is removed (scripts/lane_master_relink.py). It stops on a LEF of another
size (seen, 1,841 um wide) or with other pins, and on a missing file
(seen). The top's own wires keep clear of the new obstructions: a scan of
top-run-48's DEF found no wire or via of a top net in the 0.625 um strips
(4.175 to 4.8 um from each lane's west edge) that the routed lane adds;
sign-off's routing check judges the relinked database itself.

``make top-round`` (named ``top-antenna-round`` at commit 4e7a588) runs
the stage's hold and antenna rounds on a relinked top's final database, in
a work folder of its own, with the routing kept. top-run-49 is that round
on top-run-48 relinked (``TOP_ROUND_FROM`` a folder holding it,
``TOP_ROUND_HOME=build/top-r49``, 06:50 to 07:36). Its first antenna step
found the same 69 nets over the ratio on the replaced master, put 70
diodes just outside the lanes' edges beside the lane inputs and 96 by the
repair, and routed 189 nets again on the kept guides: no marker, 4 nets
over the ratio. A second round left none. A scan of its DEF again found no
top wire in the new obstructions' strips.

``signoff run signoff/top.toml --record -j 8 -D top_work=build/top-r49``
was stopped after 22 minutes, once electrical had failed:

==============================  ===============  ===============
Figure                          top-run-48       top-run-49
==============================  ===============  ===============
Setup, slow                     +0.202 ns        +0.205 ns
Hold, fast                      +0.003 ns        +0.004 ns
Slew misses, slow               0                3 (8 ps)
Nets over the antenna ratio     69               0
macros                          fail             pass
==============================  ===============  ===============

Every other check that had ended passed: antenna, macros, routing (no
open, no marker on the relinked master), slack, clocks, crossings 10 of
10, bench 17 of 17, coverage, gate-level simulation 24 of 24, power,
constrained, exceptions, sdc, equiv, placement, grid, parasitics and
corners. drc, lvs, rtl, mutants, IR drop and the release's figures had not
ended.

The three slew misses are diodes of ``ref_data[47]``, at 2.515 ns against
2.507 ns in both modes at the slow corner. The net runs from
``u_fs_rx/eco_long_337248``, the long-net buffer (``sg13g2_buf_4``) that
the sizing round put beside its register, to lanes 0 and 3, and carries
twelve diodes of the antenna rounds.

5 A named edit: top-run-50
==========================

flow/top/eco_edits_6.tcl makes that buffer ``sg13g2_buf_8``. top-run-50
is ``make top-round`` on top-run-49 with ``TOP_ROUND_STEPS="edits hold
antenna"``, ``ECO_EDIT_TCL=flow/top/eco_edits_6.tcl`` and
``TOP_ROUND_HOME=build/top-r50``.

The round (08:00 to 08:20) resized the buffer, which left its two nets
without wires, added no hold buffer and no diode, and routed them with the
120 nets that have no wires in any round (nets without a routed pin)
again on the kept guides: no marker, no net over the ratio. The stage read
+0.21 ns of setup on its own extraction.

``signoff run signoff/top.toml --record -j 13 -D top_work=build/top-r50
--out build/signoff/top-r50`` (08:34 to 09:33) ends in SIGNOFF PASS, 30 checks: setup +0.205 ns (slow),
hold +0.004 ns (fast), no slew, capacitance or fanout miss, no net over
the antenna ratio, macros, routing, drc and lvs clean, gate-level
simulation 24 of 24, coverage 99.2% and 98.0%, mutants 93.3% and 90.0%,
IR drop within its limits. record wrote the top's figures to
runs/signoff.csv.

On top-run-50 and lane-run-36:

- ``make handoff-top`` wrote and read back every view (27 readback lines);
  the readback's own timing, on the flow's extraction, reads setup
  +0.423 ns and hold +0.024 ns at the fast corner.
- ``scripts/scan_shift.sh top``: 38 of 38 chains shift.

On top-run-49 and lane-run-36 (the edit of top-run-50 touches one net of
``ref_data``, which no path of these figures passes):

- ``make flat-timing`` with sign-off's netlists and extractions at both
  levels:

  ==================================  ===============  ===============  ========
  Figure                              Slow             Fast             Limit
  ==================================  ===============  ===============  ========
  Setup, functional mode              -0.412 ns        +3.831 ns        0 ns
  Hold, functional mode               +0.150 ns        +0.004 ns        0 ns
  Setup and hold, shift mode          +7.554, +0.150   +15.069, +0.004  0 ns
  clk insertion delay                 5.727 ns         2.480 ns         5.1 ns
  clk skew                            1.059 ns         0.424 ns         0.7 ns
  Comparator valid after clk port     6.863 ns         2.989 ns         4.535 ns
  ==================================  ===============  ===============  ========

  The setup miss runs from the seam return select
  ``u_seam12/left_ret_valid`` through eight ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` fanout buffers and two NAND gates into
  ``u_lane1/u_control/ret_data[14]`` (design review DR-43's class). The
  lane's Liberty views give a pin's setup at one slew, so the top's own
  timing reads +0.205 ns. The top of record was mended by named edits from
  scripts/flat_resize.tcl (runs/top-run-32.rst), which the top's flow does
  not run, and this was not tried here.
- ``scripts/scan_shift.sh top``: 38 of 38 chains shift.
- ``make die-check``: 8 figures, no miss, the two open stretches of the
  arms as before.
- ``make handoff-top`` (with top-run-49's results) wrote and read back
  every view.

On top-run-48, ``make antenna-strict`` found 1,036 markers (top-run-37:
70). Its diodes are the repair stage's alone, without the named pin diodes
of the top of record (flow/top/eco_edits_3.tcl). The deck was started on
top-run-49's GDS and stopped unfinished when top-run-50 replaced it.

6 Not run
=========

``make power-ratio`` and ``make ir-sum`` were not run on these databases.
The strict antenna deck was not run to its end on top-run-49 or top-run-50.
No clean-checkout ``make signoff`` has rebuilt lane-run-36 and top-run-50:
the top was built on the lane's clock-tree views to save time, and its
lane master replaced afterwards.

.. image:: ../doc/images/top_run49.png

*top-run-49's top (4,106.4 x 3,675.06 um), made by scripts/layout_image.tcl
from its 6_final.odb; top-run-50 changes one cell.*
