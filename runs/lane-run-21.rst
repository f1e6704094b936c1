.. ==============================================================================
.. lane-run-21.rst  Named edits on the routed lane and top
.. ==============================================================================

==========================================================
Runs lane-run-21 to lane-run-27, top-run-28 to top-run-31
==========================================================

1 Cause
=======

lane-run-18 missed three checks at sign-off, and each miss was read on
sign-off's own parasitics (build/signoff/lane-r18) before any edit:

- Setup -0.248 ns on four endpoints. The write queue's read pointer reaches
  the read multiplexer through chains of ``sg13g2_buf_1`` fanout buffers,
  one of them driving 153 fF (0.77 ns); and ``scan_en`` reaches
  ``u_gate_ref``'s scan enable at the end of eight ``sg13g2_buf_16``, all
  within 60 um of the port (-0.065 ns against the gate's clock, which stands
  at the clock pin).
- 16 slew misses and one capacitance miss. Four weak gates
  (``sg13g2_o21ai_1``, ``sg13g2_nor4_2``) each drive two to four loads 270 to
  340 um away (up to 3.36 ns against 2.51 ns), and bank 1's ``A_DOUT[49]``
  drives one capture register 440 um away (65.7 fF against 64 fF).
- Port-register skew 0.79 ns against 0.5 ns. The 24 late registers are all
  ``u_control``'s, behind ``u_gate_ctrl``, at the ends of five chains of
  wire buffers that the tree builder ran from the tree's south half to
  registers 900 to 1,550 um north (``wr_word[3]`` at the end of
  ``wire17416`` to ``wire17413``, arrival 3.69 ns against a mean of 2.90 ns).
  The gated tree's own upper nets pass within 35 to 190 um of each chain's
  head.

The repair rounds had read all three as met or near it on their own
extraction, and two further rounds had stopped OpenROAD in the global
router's callback (lane-run-19 and lane-run-20, runs/lane-run-15.rst).

2 Named edits
=============

The repair stage (flow/scripts/lane_eco.tcl) takes a step ``edits`` in
``ECO_REPAIR_STEPS``: it sources ``ECO_EDIT_TCL``, a list of named edits on
the database of record, before the clock network is held out of repair,
and then legalises the new and resized cells, routes again every net whose
pins changed on its kept guides, and extracts. The edits
(flow/scripts/eco_edit_procs.tcl) insert a buffer after a driver or a
delay cell before a pin, resize a cell, move a clock buffer's input to
another net of the same gated tree (checked to have the same gate at its
root) and remove a buffer that drives nothing; a cell, pin or net that the
database lacks stops the stage. Each list was tried first on sign-off's
parasitics and constraints of the database that it edits (OpenSTA with the
effective SDC of each mode), which read hold at the fast corner to the
picosecond of sign-off, and read a moved clock branch early by the delay
of the wire that the move adds (0.19 ns foreseen, 0.06 ns found, for
lane-run-22's move).

=============  =============  ==============================================
Run            Start          Change
=============  =============  ==============================================
lane-run-21    lane-run-18    flow/lane/eco_edits.tcl: buffers after the
                              four far drivers and at ``A_DOUT[49]``; six
                              fanout buffers of the read pointer's chains
                              stronger; the clock gate's scan enable on the
                              chain's first net; the heads of the five late
                              chains on earlier nets of ``u_gate_ctrl``'s
                              tree (four buffers left driving nothing
                              removed), and one chain behind ``u_gate_ref``;
                              eight delay cells ahead of scan data pins whose
                              hold the moved registers took
lane-run-22    lane-run-21    flow/lane/eco_edits_2.tcl: two chain buffers
                              one stage earlier; two more delay cells
lane-run-23    lane-run-22    a diode beside each of the 424 input ports
                              that had none (``ECO_INPUT_DIODES``); not
                              adopted (section 4)
lane-run-24    lane-run-23    flow/lane/eco_edits_3.tcl; not adopted
lane-run-25    lane-run-24    flow/lane/eco_edits_4.tcl: a buffer after
                              ``u_ref_store/_07251_``; not adopted
lane-run-26    lane-run-22    flow/lane/eco_edits_3.tcl: one leaf buffer
                              on an earlier net; 20 delay cells ahead of
                              seam return and command register inputs; 25
                              fanout buffers one size stronger
=============  =============  ==============================================

Each run is ``make lane-eco`` with ``ECO_REPAIR_ROUNDS=1``,
``ECO_REPAIR_STEPS=edits``, ``ECO_EDIT_TCL`` naming the list and 8 or 10
threads (lane-run-23: ``ECO_REPAIR_ROUNDS=0``, ``ECO_INPUT_DIODES=1``), on
a copy of the start's final database; lane-run-21 and lane-run-22 read
sign-off's parasitics of their start for the round's first report
(``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``). Every route ended with no router
marker and every antenna round with no net over the ratio. lane-run-26
is the lane of record; its own extraction read setup +0.09 ns, hold
+0.03 ns and no slew or capacitance miss.

3 Sign-off
==========

=========================  ============  ============  ============  ============
Figure                     lane-run-18   lane-run-21   lane-run-22   lane-run-24
=========================  ============  ============  ============  ============
Setup, slow (ns)           -0.248 (4)    +0.035        +0.032        +0.074
Hold, fast (ns)            +0.052        +0.0005       -0.0025 (5)   +0.026
Slew misses, slow          16            0             0             3
Capacitance misses, slow   1             0             0             0
Port-register skew (ns)    0.786 (24)    0.598 (2)     0.534 (2)     0.448
=========================  ============  ============  ============  ============

Failing endpoints or registers are in parentheses. lane-run-21 was judged
by ``signoff`` with every check but coverage, mutants and drc (23 passed;
slack and electrical failed only because their pending rows found nothing
left), and its drc passed alone (3,295 s). lane-run-22 and lane-run-24 were
judged by clocks, slack and electrical (and antenna on lane-run-24) alone.
lane-run-26 is judged by a whole ``signoff`` run in section 6.

4 Diodes at the lane's inputs
=============================

The top's antenna check reads a lane input through the lane's LEF. Only the
96 of 521 inputs with a diode inside the lane had a diffusion area there,
so top wires of about 150 um on Metal3 into the others broke the
cumulative ratio at the lane's pin (10 of top-run-28's 16 nets over the
ratio); with a diffusion area of 0.16 um2 or more the kit's limit rises
from 200 to over 3,200. lane-run-23 put a diode beside each of the other
424 inputs (``ECO_INPUT_DIODES``). The legaliser moved them up to 162 um
along the crowded pin edges and their nets were routed around them: in
lane-run-24's views 177 inputs stood at over 50 fF (up to 0.39 pF at
``nbr_ret_data[56]``, against 0.02 pF before), and on those views the top's
own extraction read setup -1.67 ns, 190 slew and 118 capacitance misses.
The three runs were given up and ``ECO_INPUT_DIODES`` is 0. lane-run-27
put the diodes beside each input's first load instead
(``ECO_INPUT_DIODE_AT=load``, on lane-run-26). The flow places the input
buffers at the pin edge too, so the legaliser moved the diodes up to 164 um
again, and 153 inputs came to over 50 fF (up to 0.40 pF), against 58 (up to
0.23 pF) in lane-run-26's views; not adopted.

5 The top
=========

top-run-28 is a round of ``make top-eco`` on top-run-27 with lane-run-21's
views and ``ECO_REPAIR_STEPS=edits hold setup antenna``; its setup session
first sources flow/top/eco_edits.tcl (design review DR-40): a buffer at
the ``test_mode`` port and one beside each pair of reset synchronisers,
stronger output drivers of ``cmp_data``, two fanout buffers and a seam
return register one size stronger, a buffer after
``u_live_dist/live_data[25]``, and ``u_out_merge/beat_count[7]``'s clock
pin on its sibling leaf. Its first route stopped on ``cmp_data[2]`` and
``cmp_data[16]`` (DRT-0206), the second routed with no marker; the stage's
extraction read setup +0.05 ns, hold +0.05 ns and no slew or capacitance
miss, and 16 nets over the antenna ratio, ten of them at lane inputs.

A routed top keeps the lane's master as its first stage read it, so a new
lane LEF does not reach its antenna check. ``make top-relink``
(scripts/lane_master_antenna.py) gives each lane pin of the top's database
the LEF's gate area, and its diffusion area where the LEF's is larger; it
stops if a diffusion area shrank, since the database has no call to clear
one. With lane-run-24's LEF it changed 4 gate areas and added 426
diffusion areas on top-run-28, and the check then found 7 nets over the
ratio, all at top gates. A first try read the top's DEF again on the new
LEF instead (top-run-29): DEF keeps no module, the flat database's names
under modules held a plain slash, and the stage's timer then read -1.53 ns
and 37 capacitance misses that the routed top does not have. A round with
``ECO_REPAIR_STEPS=antenna`` on lane-run-24's views was stopped once those
views were given up. top-run-30 is top-run-28 brought to lane-run-26's
LEF by ``make top-relink``, reported and streamed with lane-run-26's GDS.

top-run-30 (``make top-relink`` with lane-run-26's LEF) changed 4 gate
areas and added 2 diffusion areas, and its ``signoff`` (every check but
coverage, mutants, lvs and drc, with lane-run-26) passed slack,
electrical, clocks and 17 more, but found 8 nets open with no router
marker, each with a pin that its wires did not reach, six of them nets
that top-run-28's edits had touched (design review DR-37):
``net1679``, ``live_data[25]``, ``nbr_ret_data[964]``,
``nbr_ret_data[986]``, ``seam12_ret_data[97]``,
``clknet_3_3_1_gclk_out``, ``net6953`` and ``net7194``. top-run-31 is a
round with no edit (``ECO_REPAIR_STEPS=route``) that routed those again
(``ECO_REROUTE_NETS``) on fresh guides, with 126 nets without wires in
all, and no marker; it is the top of record.

6 Sign-off and own checks
=========================

lane-run-26's ``signoff`` ran every check with ``--record``: SIGNOFF PASS,
29 checks passed (frozen, rebuilt, levels, faults and record not
applicable). Setup +0.123 ns at the slow corner, hold +0.028 ns at the
fast corner, recovery +2.537 ns, port-register skew 0.451 ns
(``u_correlator/live_column[0]`` at 3.357 ns against a mean of 2.906 ns),
no slew, capacitance or antenna miss, drc clean on the main and extra decks
(3,563 s), lvs, equiv, rtl, gatesim (24 of 24), coverage (lines 99.8%,
branches 99.5%), mutants (90% and 85%), IR drop 0.056% and 0.051%.

top-run-31's ``signoff`` ran every check but coverage, mutants, lvs and drc
with ``--record`` and lane-run-26 as the lane: 24 passed and one open
(antenna); levels read lane-run-26's verdict as PASS and passed, failing
only on its pending row, since removed. Setup +0.048 ns (slow, from
``u_seam12/left_ret_valid`` into ``u_lane1/nbr_ret_data[232]``), hold
+0.052 ns (fast), recovery +0.198 ns, no slew or capacitance miss (worst
slew 2.422 ns against 2.507 ns), clock pin slew 140 ps against 150 ps at
the typical corner, IR drop 0.503% and 0.145%, 15 nets over the antenna
ratio (9 at lane inputs, 6 at top gates). Its lvs ran apart (``--only
lvs``, 992 s): every net and pin of the top matches, and the lanes count as
black boxes that lane-run-26's whole run passed; it failed only on its
pending row, since removed. Its drc ran apart as well (section 7).

=========================  ==================================================
Own check                  Result on lane-run-26 and top-run-31
=========================  ==================================================
``make scan-shift``        lane 8 of 8 chains; top 38 of 38
``make ir-sum``            VDD 0.559%, VSS 0.195% (limit 3% a rail)
``make flat-timing``       setup -0.540 ns (slow, fail; section 6.1), hold +0.125 and
                           +0.029 ns; ``clk`` insertion 5.276 ns and skew
                           0.924 ns at the slow corner (fail; 5.63 and
                           1.27 ns on lane-run-18), 2.344 and 0.423 ns at
                           the fast corner
``make power-ratio``       3.7%: 16.745 mW idle, 456.904 mW full (four
                           lanes and the top's standard cells), every pin
                           annotated (limit 15%)
``make handoff-lane``      every view read back; setup 0.123 ns, hold
                           0.028 ns; mean register arrival 2.906, 1.846
                           and 1.262 ns
``make handoff-top``       every view read back; setup 0.048 ns, hold
                           0.052 ns; ``clk`` mean arrival 4.576, 2.926 and
                           2.029 ns
=========================  ==================================================

6.1 Flat setup
--------------

The flat check's worst path runs from ``u_seam23/left_ret_valid`` through
the top's ``_1523_``, a ``sg13g2_nand2_2`` that drives the top net
``nbr_ret_data[683]`` (1.30 ns), into lane 2's input hold buffer
``hold19100`` (``sg13g2_dlygate4sd3_1``, 1.31 ns at that slew) and
``u_control/ret_data[171]``: -0.540 ns at the slow corner. On the lane's
views the top reads the same path as met (+0.048 ns worst), so the lane's
timing model reads the pin's setup at a far faster input slew than the
net gives. The same net is one of the 15 over the antenna ratio. Not
mended.

The edit procedures were seen to stop on bad input: on a cell name that
``insert_buffer`` had given a number (FLW-0150), and, on lane-run-26, on a
move of ``u_gate_ctrl``'s ``wire17416`` onto a net of ``u_gate_ref``'s tree
(FLW-0151, "net17348 is repeated from u_gate_ref/u_cell, wire17416/A's
clock from u_gate_ctrl/u_cell"). scripts/lane_master_antenna.py stopped on
a LEF whose diffusion area at ``live_data[32]`` had shrunk from 6.0462 to
1.0 um2.

7 Top drc
=========

The kit's main rules ran on top-run-31's GDS (``signoff run --only drc
-j 3``) beside the other runs and ended in 8,860 s (the front deck 4,768 s
at up to 25.6 GB, the back deck 4,176 s). As on top-run-23, one rule
failed, ``metal1_pin_Offgrid`` with 20,480 markers, all on the kit's SRAM
layout inside the lanes (design review DR-36); the front, back and wells
decks found nothing else. ``make offgrid-check`` on this run:

.. code-block:: text

   metal1_pin_Offgrid: 20480 markers; 20480 off-grid vertices of 8/2 in
   RM_IHPSG13_1P_512x64*, 0 elsewhere
   PASS: every metal1_pin_Offgrid marker stands on a vertex of RM_IHPSG13_1P_512x64*
