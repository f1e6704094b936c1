.. ==============================================================================
.. top-run-51.rst  Flat sizing, strict diodes and the lanes' clock lead as steps
.. ==============================================================================

==========================================================================
top-run-51 to top-run-53: The Final Top of the Current RTL
==========================================================================

1 Cause
=======

top-run-50 (runs/top-run-48.rst), the top of the RTL of commit 0df7fde,
passed its whole ``signoff`` run, but three of the project's own checks
read worse on it than on the layouts before the RTL change: flat setup
-0.412 ns on the seam return select ``u_seam12/left_ret_valid`` into lane 1
(top-run-49 with lane-run-36), the clock's insertion and skew through both
levels 5.727 and 1.059 ns at the slow corner, and the strict antenna deck,
which had found 1,036 markers on top-run-48. The layouts before had been
mended by named edits (design review DR-43, DR-45) that the committed flow
did not run.

2 Flow changes
==============

Commit d06957b adds three steps to the top's repair stage
(flow/scripts/top_eco.tcl) and ``make top-strict``; commit ed81f0b
follows the strict round with a round of long-net buffers and hold.

- flat: scripts/flat_resize.tcl times the top and its four lanes at the
  slow corner on the round's extraction (read at sign-off's capacitance)
  and the lane's final netlist and extraction, and lists the
  ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells repeated from the seam return
  selects and those of the top on flat paths within 0.15 ns of a miss; the
  setup session makes each ``sg13g2_buf_4`` (design review DR-50).
- strict: a diode beside each pin of the list that
  scripts/strict_antenna_pins.py writes from the strict deck's report.
- align: align buffers ahead of each lane's clock pin are taken out until
  the pin leads the top's mean register arrival by ``ECO_LANE_CLOCK_LEAD``
  (3.2 ns) (design review DR-51).
- The sizing round of ``make top-eco`` runs flat and align. ``make
  top-strict`` runs the deck on the stage's GDS, writes the pin list, and
  runs a round with flat, strict, align, hold and antenna on the kept
  routing into build/top-final, then a round of long-net buffers and hold.
  ``make signoff`` builds the top through it, and every own check and
  sign-off's top configuration read build/top-final (``TOP_WORK``).

The flat step's lane extraction is the flow's (lane 6_final.spef at 1.12
times its capacitance), and the lane's flow netlist lacks its antenna
diodes, whose parasitics OpenSTA then drops with a warning.

3 top-run-51: the flat step alone
=================================

``make top-round`` on top-run-50's final database with ``TOP_ROUND_STEPS="flat
hold antenna"`` (work folder build/top-r51a). The flat step read setup
-0.412 ns on 3 endpoints as routed, and +0.119 ns in the timer once 95
buffers repeated from ``u_seam12/left_ret_valid`` and 75 from
``u_seam23/left_ret_valid`` were made ``sg13g2_buf_4`` (no near-miss flat
path added any; hold at the slow corner +0.150 ns). The round unwired 771
nets of 606 cells within 2 um of them, routed with no marker and left 32
nets over the antenna ratio, which one antenna round (38 diodes) took to
none.

``signoff --only slack,electrical,antenna,clocks`` (-D top_work, sign-off's
extraction): all four pass, setup +0.205 ns, hold +0.009 ns. ``make
flat-timing`` on it with lane-run-36 (sign-off's extractions of both):

==========================  ===============  ===============
Figure                      top-run-49       top-run-51
==========================  ===============  ===============
Flat setup, func, slow      -0.412 ns        +0.119 ns
Flat hold, func, slow/fast  +0.150/+0.004    +0.150/+0.009
Shift setup/hold, slow      +7.554/+0.150    +7.566/+0.150
clk insertion/skew, slow    5.727/1.059 ns   5.728/1.057 ns
Comparator valid, slow      6.863 ns         6.865 ns
==========================  ===============  ===============

+0.119 ns is the lane's own worst path, as in the timer.

4 The lanes' clock lead
=======================

The latest register through both levels is
``u_lane3/u_control/peak_dy[1]``, 3.62 ns behind its lane's clock pin; the
earliest is ``u_lane0/u_ref_store/write_data[0]``. On top-run-50's
sign-off extraction lane 0's pin takes the clock at 1.995 ns behind eight
align buffers (``sg13g2_buf_8``, about 0.10 ns each), lanes 1 to 3 at
2.097 to 2.104 ns behind nine; the top's 4,467 registers arrive at 4.743 to
5.338 ns, mean 5.098 ns. So the lanes' pins lead the top's mean by 3.0 to
3.1 ns, the tree's setting (``LANE_CLOCK_LATENCY``). Three what-if runs of
flat timing on top-run-50 with top-run-51's 170 resized buffers, each align
buffer taken out by reconnecting its loads in the timer (scratch runs, not
kept), read:

=========================================  ==========  ==========  ===========  ===========
Edit                                       Setup, ns   Hold, ns    Insertion    Skew
=========================================  ==========  ==========  ===========  ===========
None                                       +0.119      +0.004      5.727        1.058
One out of lanes 1 to 3 (lead 3.1 ns)      +0.119      +0.004      5.617        0.963
Two out of lanes 1 to 3, one of lane 0     +0.119      +0.004      5.509        0.960
(lead 3.2 ns)
=========================================  ==========  ==========  ===========  ===========

Setup is the slow corner's, hold the fast corner's; neither worst path
crosses a lane's edge. The align step takes the lead of 3.2 ns
(``ECO_LANE_CLOCK_LEAD``).

5 top-run-52: the strict round
==============================

``make top-strict TOP_ECO_HOME=build/top-r50
TOP_STRICT_REPORT=build/checks-r50/antenna-strict/antenna.lyrdb
TOP_STRICT_HOME=build/top-r51``. The strict deck's run on top-run-50's GDS
(15:03 to 16:31) wrote its report, 704 markers (Metal2 10, Metal3 90,
Metal4 to TopMetal2 151 each), but its script stopped on a syntax error
before counting them, since the script was edited while it ran; the count
here is the same summary, read from the report. scripts/strict_antenna_pins.py
found 446 markers at top cells, 224 inside a lane at a lane input and 34
in the lane's own cell, and listed 97 pins without a diode within 10 um.

The first try stopped in the setup session on EST-0104 when the align
step's remove_buffers ran after the diodes had been placed; align now runs
first. The second: flat 170 buffers (the same list), 97 diodes, 7 align
buffers out (lane pins 1.892 to 1.900 ns against the target of 1.898 ns),
767 nets unwired around the resized cells; the route left 45 nets over the
antenna ratio, and two antenna rounds (60 and 3 diodes, 10 beside lane
inputs) took them to none. The stage's final report: setup +0.21 ns, hold
+0.00 ns (fast), one driver over its capacitance limit,
``u_seam12/ret_data[51]`` at 310 fF against 300 behind the stronger loads
and a diode. Commit ed81f0b therefore follows the strict round with a
round of long-net buffers and hold on its final wires.

6 top-run-53: the long round
============================

``make top-round TOP_ROUND_FROM=build/top-r51/... TOP_ROUND_HOME=build/top-r53
TOP_ROUND_STEPS="hold long antenna"``, the round that ``make top-strict``
now runs after its strict round. It put ``sg13g2_buf_4`` beside
``u_seam12/ret_data[51]`` and ``u_seam12/ret_data[83]``, and 10 diodes;
its route left no marker and no net over the ratio. The stage's report:
setup +0.21 ns, hold +0.00 ns, no slew or capacitance miss.

7 top-run-53 judged
===================

``signoff run signoff/top.toml --record -j 8 -D top_work=build/top-r53
--out build/signoff/top-r53`` (18:42 to 19:50, with lane-run-36's run as
the lane) ends in SIGNOFF PASS with 30 checks passed (frozen, rebuilt,
faults and record not applicable): setup +0.206 ns (slow), hold +0.001 ns
(fast), no slew, capacitance, fanout or antenna miss, clocks, crossings
10 of 10, routing, drc (3,907 s), lvs, gate-level simulation 24 of 24,
coverage 99.5% and 98.4%, mutants 93.3% and 90.0%, IR drop VDD 0.598% and
VSS 0.145%. record wrote its figures to runs/signoff.csv. The bench's
``workload`` run gives the frame time, 14,884 cycles, and the
reference-read latency, 4 cycles.

The project's own checks on lane-run-36 and top-run-53 (``TOP_WORK`` and
``TOP_SIGNOFF`` naming these folders):

=========================  ======  ==============================================================
Check                      Result  Figure
=========================  ======  ==============================================================
``make flat-timing``       FAIL    func setup +0.119 ns, hold +0.150 ns (slow) and +0.001 ns
                                   (fast, ``cmp_data[15]`` to ``u_out_merge/merge_data[11]``);
                                   shift setup +7.737 ns, hold +0.001 ns; clk insertion and skew
                                   5.526 and 0.956 ns (slow, fail), 2.409 and 0.396 ns (fast);
                                   comparator valid 6.867 ns (slow, fail), 2.991 ns (fast)
``make antenna-strict``    FAIL    116 markers (Metal2 6, Metal3 to TopMetal2 22 each): 34 in the
                                   lane's own cell, 50 inside a lane at a lane input, 32 at top
                                   cells; one pin behind them has no diode within 10 um
``make power-ratio``       PASS    3.8%: 17.353 mW idle, 458.530 mW full, every pin annotated
``make ir-sum``            PASS    VDD 0.649% (lane 0.051%, top 0.598%), VSS 0.195%
``make die-check``         PASS    0 misses, 2 open: plain 491.40 um (south-to-north arm) and
                                   212.16 um (west-to-east arm)
``make scan-shift``        PASS    lane 8 of 8, top 38 of 38
``make x-check``           PASS    4 of 4
``make gate-check``        PASS    22 of 22 RTL runs
``make lane-check``        PASS    0 misses, 2 open (utilisation 54.6%, density 71.1%)
``make handoff-top``       PASS    written and read back; the views time setup +0.206 ns and
                                   hold +0.251/+0.105/+0.001 ns (slow, typ, fast)
=========================  ======  ==============================================================

Flat hold at the fast corner passes by 1 ps, on a path inside the top
that sign-off's own hold reads alike (+0.001 ns). The comparator path:
clock at ``cmp_data[0]``'s register 4.916 ns, 2.11 ns of it in a chain of
20 ``sg13g2_buf_16`` at the root of the top's register tree, which holds
the top's registers at the lanes' insertion; clock to output 0.355 ns; the
output buffer ``output1667`` (``sg13g2_buf_2``) 1.079 ns and the wire to
the port 0.518 ns.

Against the figures listed at commit 02ef796: flat setup +0.119 ns
(-0.091 ns then, met now); clk insertion and skew 5.526 and 0.956 ns
(5.626 and 1.013 ns then); the strict deck 116 markers (70 then, on the top of record with its
named diodes). The strict step is one attempt; scripts/strict_antenna_pins.py
on top-run-53 lists one pin without a diode within 10 um, so the same rule
cannot take it much further: the diodes beside the other pins stand on
the gate's net, but the deck does not count them below the wire that
breaks the ratio. 34 markers lie in the lane's own cell (34 on top-run-50
too), which the lane's own antenna check passes.

.. image:: ../doc/images/top_run53.png

8 Not run
=========

- No ``make signoff`` on a clean checkout: the top here was built across
  sessions on the lane's clock-tree views, and its database carries the
  rounds of runs/top-run-48.rst and this record.
- ``make top-eco`` with the flat and align steps in its sizing round: the
  steps ran only in ``make top-round`` and ``make top-strict``.
- ``signoff --release`` at either level.
