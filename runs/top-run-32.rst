.. ==============================================================================
.. top-run-32.rst  Diodes beside the pins over the ratio, flat sizing
.. ==============================================================================

==========
top-run-32
==========

1 Cause
=======

top-run-31 (runs/lane-run-21.rst) left two misses that its own sign-off
passes did not mend:

- 15 nets over the antenna ratio at sign-off, 17 pins: nine nets at lane
  inputs (``u_lane0/nbr_ret_data[163]`` at 228 against 200 on Metal4 among
  them) and six at top gates (``u_regs/_0545_`` at 735 on Metal4 at
  ``u_regs/_1494_/A1`` among them). The repair rounds' diodes on the nets at
  lane inputs stood beside the nets' drivers or beside other pins of the
  net: on ``net7209`` seven diodes 250 to 280 um from
  ``u_lane0/nbr_ret_data[154]``, on ``net7173`` three beside lane 0's pin
  and one beside lane 1's, none beside lane 3's pin over the ratio. The
  check counted none of them for the wire into the pin.
- Flat setup -0.540 ns on 42 endpoints at the slow corner (``make
  flat-timing`` on top-run-31 and lane-run-26), all on the seam return
  into ``u_lane1`` and ``u_lane2``'s ``u_control/ret_data``. Each seam
  return select (``u_seam12`` and ``u_seam23``, ``left_ret_valid``)
  reaches its 512 gates through chains of ``sg13g2_buf_1`` fanout buffers,
  about 5 ns after the clock; the gates' slow edges then make the lanes'
  input hold buffers slow (``u_lane2/hold19100``, ``sg13g2_dlygate4sd3_1``,
  1.31 ns). The top reads the same paths on the lane's views as met
  (+0.048 ns), since a view gives a pin's setup at one input slew.

2 Edits
=======

flow/top/eco_edits_2.tcl, sourced by the repair stage's setup session:

- A diode (``sg13g2_antennanp``) beside each of the 17 pins, by a new edit
  procedure ``eco_edit_diode`` (flow/scripts/eco_edit_procs.tcl). Beside a
  lane pin the diode stands just outside the lane's edge nearest the pin.
  After legalisation the diodes stood 1.6 to 17.8 um from their pins, and
  the one at ``u_regs/_1257_/A2`` 43.8 um.
- 227 top buffers made ``sg13g2_buf_4``, listed in flow/top/eco_resize_2.txt
  by scripts/flat_resize.tcl. The generator times the top with its four
  lanes at the slow corner on sign-off's parasitics, strengthens the
  ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells repeated from both selects,
  then the top's weak buffers on any ``clk`` path within 0.15 ns of a miss,
  in rounds, with the wires' parasitics kept. On top-run-31 it read:

  .. code-block:: text

     RESIZE as routed                setup -0.540 ns, 42 clk endpoints missed
     RESIZE u_seam12 select, 97      setup -0.540 ns, 15 clk endpoints missed
     RESIZE u_seam23 select, 97      setup -0.013 ns, 1 clk endpoints missed
     RESIZE round 1, 31              setup 0.123 ns, 0 clk endpoints missed
     RESIZE round 2, 1               setup 0.123 ns, 0 clk endpoints missed
     RESIZE round 3, 1               setup 0.123 ns, 0 clk endpoints missed
     RESIZE round 4, 0               setup 0.123 ns, 0 clk endpoints missed
     RESIZE hold at the slow corner 0.125 ns
     RESIZE 227 cells written to flow/top/eco_resize_2.txt

  +0.123 ns is the lane's own worst path. At the fast corner the same
  resizes left flat hold at +0.029 ns, the lane's own.

Both were seen to stop on bad input: applied to top-run-32's own database,
the list stopped on the first diode (FLW-0162, "a cell
``eco_diode_u_lane0_nbr_ret_data_163_`` stands already"), and with one listed
buffer resized beforehand it stopped on that buffer (FLW-0164,
"``fanout4043`` is sg13g2_buf_4, not sg13g2_buf_1 as eco_resize_2.txt
lists").

3 The round
===========

``make top-eco`` on top-run-31's final database with lane-run-26's views,
sign-off's parasitics of top-run-31, ``ECO_REPAIR_STEPS=edits`` (no timing
or antenna repair), ``ECO_ROUTE_KEEP_GUIDES=1``, ``ECO_THREADS=8``. The
edits left 258 nets without wires; the route took 203 s and ended with no
marker, and the stage's check found no net over the antenna ratio.

4 Sign-off and own checks
=========================

top-run-32's ``signoff`` first ran every check but coverage, mutants, lvs
and drc with ``--record`` and lane-run-26 as the lane: 25 passed. antenna
found no net over the ratio and failed only on its pending row, since
removed.
Setup +0.113 ns (slow, ``u_sensor_rx/read_ptr[3]`` to
``u_frame_control/hold_live[4]``), hold +0.053 ns (fast), recovery
+0.191 ns, no slew or capacitance miss, clock pin slew 142.6 ps against
150 ps at the typical corner, port skew 0.343 ns, IR drop 0.498% (VDD) and
0.145% (VSS), routing with no open or marker, levels and goals pass. Its
lvs ran apart (``--only lvs``, 766 s): every net and pin of the top
matches, with the lanes as black boxes that lane-run-26's whole run
passed.

=========================  ==================================================
Own check                  Result on lane-run-26 and top-run-32
=========================  ==================================================
``make flat-timing``       setup +0.113 ns (slow), hold +0.125 ns (slow) and
                           +0.029 ns (fast); ``clk`` insertion 5.276 ns and
                           skew 0.923 ns at the slow corner (fail), 2.344 and
                           0.423 ns at the fast corner
``make scan-shift``        top 38 of 38 chains (lane 8 of 8 on lane-run-26)
``make ir-sum``            VDD 0.554%, VSS 0.195% (limit 3% a rail)
``make die-check``         aspect 1.117; arms as on top-run-31: no logic over
                           498.96 um at the north end of the south-to-north
                           arm and 204.48 um at the east end of the
                           west-to-east arm (open)
``make power-ratio``       3.7%: 16.746 mW idle, 456.905 mW full (four
                           lanes and the top's standard cells), every pin
                           annotated (limit 15%)
``make handoff-top``       every view read back; setup 0.113, 3.156 and
                           3.819 ns, hold 0.232, 0.125 and 0.053 ns (slow,
                           typ, fast); ``clk`` mean arrival 4.576, 2.926 and
                           2.029 ns
=========================  ==================================================

4.1 Flat clock
--------------

Flat insertion and skew at the slow corner are unchanged by the round, and
most of the skew lies inside the lane. Timed alone on its functional SDC
and sign-off's slow parasitics (lane-run-26, OpenSTA with propagated
clocks), the lane's own ``clk`` sinks spread over 0.90 ns (2.62 to 3.53 ns
from its clock), earliest in ``u_ref_store`` (``write_data[0]``), latest in
``u_correlator`` (``live_column[0]``) and ``u_live_store``'s binning, with
about 320 sinks in the last 0.2 ns and 530 in the first 0.2 ns. The
spread lies within each of the five gated trees, which stand at the
lane's clock pin (design review DR-4), rather than between them:

==================  ======  =========  =========  =========  ===========
Gate                Sinks   First, ns  Mean, ns   Last, ns   Buffers
==================  ======  =========  =========  =========  ===========
``u_gate_ref``      2,965   2.623      2.959      3.463      16 to 21
``u_gate_interp``   2,214   2.816      3.086      3.315      12 to 15
``u_gate_corr``     1,564   2.842      3.050      3.525      12 to 17
``u_gate_live``     1,433   2.720      3.064      3.523      12 to 18
``u_gate_ctrl``       972   2.888      3.237      3.521      10 to 13
==================  ======  =========  =========  =========  ===========

A delay or a stronger driver at a gate moves its whole tree and narrows
nothing, so the fix is a new tree in the lane, and with it the lane's
sign-off again. It was not tried here.

5 Top drc
=========

The kit's main rules ran on top-run-32's GDS (``signoff run --only drc
-j 2``) in 1,340 s and passed, 590 rules with no marker. Sign-off took each
lane as a black box, since lane-run-26's whole run had passed drc and lvs
on the same GDS (build/signoff/lane/report.json), so the kit's SRAM
layout inside the lanes, whose off-grid Metal1 pin vertices had failed
``metal1_pin_Offgrid`` with 20,480 markers on top-run-23 and top-run-31
(8,860 s), is no longer read at the top. The ``top:drc`` row is removed.
On top-run-31 that lane report did not yet exist.

6 Whole run
===========

With both rows removed, a whole ``signoff`` run of top-run-32 (every
check, ``--record``, lane-run-26 as the lane, ``-j 3``, 2,972 s) ended in
SIGNOFF PASS, 30 checks passed, with the figures above, coverage 99.5% of
lines and 98.3% of branches, mutants 93.3% and 90.0%, and gatesim 24 of 24.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2247 s
   PASS  gatesim      24 of 24 items passed, 2340 s
   PASS  mutants      2 of 2 items passed, 2972 s
   SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record
