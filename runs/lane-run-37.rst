.. ==============================================================================
.. lane-run-37.rst  Strict antenna rounds at both levels, by sub-net
.. ==============================================================================

==========================================================================
lane-run-37, top-run-54, top-run-55: Strict Rounds by Sub-net
==========================================================================

1 Cause
=======

The strict antenna deck (``make antenna-strict``) found 116 markers on
top-run-53's GDS. Each marker is one gate polygon, and a gate input has
two, so they stand for 11 gate inputs:

- 3 in the lane's own cell (34 markers): address inputs of two SRAMs
  (``u_live_store/u_live_bank/u_macro/A_ADDR[6]`` on Metal3,
  ``u_ref_store/u_ref_bank0/u_macro/A_ADDR[4]`` on Metal2) and
  ``u_ref_store/hold18325/A`` (Metal2).
- ``hold18173/A`` in each of the four lanes (40 markers, Metal3), which the
  deck reports in the top's cell since the lane's input pin joins the top's
  wires, though the cause is inside the lane.
- 4 at the top (42 markers): ``u_live_dist/_538_/A1`` (Metal2),
  ``u_seam23/_1877_/C`` and ``u_seam12/_1032_/B`` (Metal3), and
  ``hold18585/A`` of lane 2 behind its input ``nbr_ret_data[186]`` (Metal3).

The deck joins a net's shapes one metal at a time and counts a metal's area
against a gate unless a diffusion is joined to the gate by that metal and
those below it. Read that way on the routed databases, every one of these
inputs had a diode or a driver on its net, but joined only through a higher
metal: the top's strict diodes for ``_1877_/C`` and ``_1032_/B`` stood one
or two rows above the gate and were routed to it through Metal4, and
``hold18173``'s lane diode 33 um away joined it through Metal4. The strict
step's pin list had left these pins out, since it asked only for a diode
within 10 um.

2 Flow changes
==============

Commit 0cd7e9a:

- scripts/strict_antenna_pins.py reads, for each marker's gate, the
  sub-net that the routed database joins to each input through the failing
  metal and those below (by overlap of the net's wires, vias and pin
  shapes; a lane pin counts as a diffusion where the lane joins one to it
  through the same metals), and lists the input whose sub-net holds no
  diffusion and the most metal, and at the top every lane input on that
  sub-net. It serves both levels (``LEVEL``).
- The strict step places each diode in its gate's own row, centred on the
  pin, takes out a strict diode that an earlier round gave the pin, and
  names the new one afresh.
- ``make lane-strict`` runs the deck on the lane's final GDS, lists the
  inputs and runs a round of the lane's repair stage with the strict step
  alone on the final database, in place, then its report and GDS. ``make
  signoff`` builds the lane through it.

Commit fe33d67: ``make top-relink`` reads the lane's LEF from a copy named
after its content (ODB-0229 on the first try, since the database held a
library of the LEF's name).

3 lane-run-37
=============

``make lane-strict`` on lane-run-36 with the deck's report on lane-run-36's
own GDS (62 markers, 7 inputs: the three above, ``hold18173/A`` and three
input hold buffers of seam return bits on Metal5, which the deck's report on
top-run-53 did not mark): 7 diodes, 7 nets routed
again with no router marker, then one antenna round that gave
``live_data[31]`` 3 more diodes. ``hold18173``'s diode went to (995.04,
49.14), 30 um from the gate, since its rows hold a bank of delay cells;
after the antenna round the lister reads every one of the 7 inputs joined
to a diffusion below its failing metal. The strict deck on lane-run-37's
own GDS (scripts/antenna_strict.sh with the lane as top cell, 30 minutes)
finds no marker (62 on lane-run-36's).

Whole ``signoff`` run (``signoff run signoff/lane.toml --record -j 8``):
SIGNOFF PASS, 29 checks, drc 6,416 s; setup +0.092 ns, hold +0.047 ns.
Its figures are not kept in runs/signoff.csv, which holds the layout of
record (lane-run-36 with top-run-53).

4 top-run-54 and top-run-55
===========================

top-run-54: ``make top-strict`` on top-run-53 with the deck's report on
top-run-53 (lane views of lane-run-36) and the pin list of the version
before the lane-input rule: 4 diodes (3 earlier ones taken out), no flat
or align change, no router marker, no net over the ratio. Read again with
the same report, ``_1877_/C``, ``_1032_/B`` and lane 2's
``nbr_ret_data[186]`` are joined to a diode below their failing metal;
``_538_/A1`` is not: its diode went 3.4 um along the row, and the router
joined it through Metal3 to the driver's side of the net, while the 267 um
of Metal2 from the gate to lane 2's input ``live_data[14]`` held no
diffusion.

top-run-55: ``make top-strict`` on top-run-54 with the same report, which
lists ``_538_/A1`` and lane 2's ``live_data[14]`` on its sub-net: 2
diodes. The first try stopped in legalisation (DPL-0033), since the new
diode took the name of the one it replaced, which the stage then held in
place; the step now names it first. Its rounds routed with no marker and
no net over the ratio, and read setup +0.21 ns and hold +0.25 ns at the
slow corner and +0.00 ns hold at the fast corner on their own extraction.
``make top-relink`` then gave it lane-run-37's master and GDS.

Read with top-run-53's report against top-run-55's database and
lane-run-37's, the lister finds every marker's gate joined to a diffusion
below its failing metal. That is the script's reading, not the deck's.

5 Not run
=========

- The strict deck on top-run-55's GDS, its whole ``signoff`` run and the
  own checks that need it (flat timing, power ratio, IR sum, hand-offs).
  ``make scan-shift`` (lane 8 of 8, top 38 of 38) and ``make die-check``
  (PASS, the same 2 open stretches) ran on top-run-55 with lane-run-37. Until they run, the layout of record stays
  lane-run-36 with top-run-53.
- A rebuild from the committed flow would do top-run-54's and top-run-55's
  lists in one round, since the lister now adds the lane input.
