# LEVEE-DRE

LEVEE-DRE is the die-to-die registration engine of a patterned-wafer
inspector's image ASIC, built on IHP SG13G2 at 115 MHz. It registers each
live die frame (32 lines of 1,024 pixels) against the matching reference
die frame with a coarse 4x4-binned correlation in each of four lanes, a
least-squares fit of shift and scale, and three Lucas-Kanade iterations,
and streams the bicubic-warped reference to the defect comparator. The
block has two levels: the lane partition `levee_lane`, hardened once and
placed four times, and the top `levee_dre` with the sensor and link
inputs, the solver and the register port. It holds 20 RM_IHPSG13_1P_512x64
SRAMs, five a lane.

![Routed lane](doc/images/lane_routed.png)

*The lane of run lane-run-26 after its repair rounds and named edits (1,840
x 1,620 um): the macro column with its three channels on the west, the
logic region on the east, the seam pins at the south end of the east edge
and the other buses on the south edge.*

![Routed top](doc/images/top_routed.png)

*The top of run top-run-37 after its repair rounds and named edits (4,106.4 x 3,675.06 um)
with its four lanes, the 434.7 um west-to-east arm and the 426.4 um
south-to-north arm. The north end of the south-to-north arm and the east
end of the west-to-east arm hold wires but little logic.*

## Targets and results

The function figures come from `signoff` runs on commit 4b29da6, the RTL
as revised after the first full pass (reasons in the freeze note of
runs/README.rst); the RTL has not changed since, and the whole sign-off
runs of lane-run-26 and top-run-37 measured the same bench figures again.
The flow figures come from the runs named, whose records are in runs/,
made from the working trees of the commits that landed with them. The lane
of record is lane-run-26 (runs/lane-run-21.rst): lane-run-18
(runs/lane-run-15.rst, two repair rounds on lane-run-8) with three lists of
named edits on the routed lane (flow/lane/eco_edits.tcl, eco_edits_2.tcl
and eco_edits_3.tcl, runs lane-run-21, lane-run-22 and lane-run-26). The
top of record is top-run-37 (runs/top-run-33.rst): top-run-27
(runs/top-run-24.rst) with a list of named edits and a repair round on
lane-run-21's views (flow/top/eco_edits.tcl, top-run-28), lane-run-26's
antenna values brought into its database (top-run-30), a round that
routed its open nets again (top-run-31, runs/lane-run-21.rst), a second
list of named edits (flow/top/eco_edits_2.tcl, top-run-32,
runs/top-run-32.rst), and three more lists and an antenna round
(flow/top/eco_edits_3.tcl to eco_edits_5.tcl, top-run-33 to top-run-37).
The whole `signoff` runs of lane-run-26 and top-run-37 each ran every
check and ended in SIGNOFF PASS, and so did a `signoff --release` run of
each. Their figures are in runs/signoff.csv. The clean-clone CI result
of each landed commit is in runs/README.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame time | 15,000 cycles (plan 14,914) | 14,884 cycles | testbench `workload`, FRAME_CYCLES |
| Reference-read latency, address issue to window register | 4 cycles | 4 cycles | testbench `workload`, REF_READ_CYCLES |
| Coarse search and line refinement, `MAC_LANES` = 2 | within the frame pace | 8,316 to 8,715 cycles a frame (link run 8,715 against about 8,934 allowed) | testbench `workload` and `link`, SEARCH_CYCLES |
| Delay from a live frame's `sen_sof` to its aligned output | none (interface document) | first beat 24,846 cycles (216.0 us), last beat 33,038 cycles (287.3 us) | testbench `workload`, FIGURE first_beat_delay and last_beat_delay |
| Two lines 5.5 lines apart (design review DR-26) | final ty within 0.5 line | within 0.03 line (5.6 lines off before the revision) | case `line_pair` in the `flat_lines` run |
| Testbench runs | all pass | 12 of 12, every case included | `signoff --only bench`, both levels |
| Line and branch coverage | 90% | lane 99.8% and 99.5%, top 99.5% and 98.3% | `signoff --only coverage`, commit 4b29da6; again in the whole runs of lane-run-26 and top-run-37 |
| Mutants caught, all and control | 85% and 70% | lane 90.0% and 85.0%, top 93.3% and 90.0% | `signoff --only mutants`, commit 4b29da6; again in the whole runs of lane-run-26 and top-run-37 |
| Idle-to-full standard-cell power, four lanes and the top | 15% | 3.7%: 16.7 mW idle (685.3 to 1,170.0 us), 456.9 mW full (214.2 to 680.7 us); standard cells of a lane 0.18 and 105.9 mW, of the top 16.0 and 33.2 mW; every pin annotated | `make power-ratio` from `signoff`'s windowed power runs on lane-run-26 and top-run-37 |
| Lane cells at synthesis | limit 100,000 | 75,423 in the synthesized netlist (`MAC_LANES` = 2) | `signoff` size, lane-run-26 |
| Lane starting utilisation | 52% +/- 2% | 54.6% (open) | run lane-run-6, whose placement lane-run-8 keeps, `make lane-check` |
| Lane logic-region density at placement | 65% | 71.1% (open) | run lane-run-6, whose placement lane-run-8 keeps, `make lane-check` |
| Scan chain length | 1,200 flops | lane 8 chains of 1,142 and 1,143; top's own 1,111, 634 and 79 | lane-run-6 and top-run-19 stitch reports |
| Scan shift through every chain, routed netlists | all shift | lane-run-26 8 of 8; top-run-37 with lane-run-26, 38 of 38 | `make scan-shift` |
| Lane global-route overflow and router markers | none | 0 and 0 (the flow's eighth pass and every later round's route) | runs lane-run-8 to lane-run-26 |
| Lane setup, hold and recovery slack, routed | 0 ns | met at every corner in both modes: setup +0.123 ns (slow), hold +0.028 ns (fast) (lane-run-18: setup -0.248 ns on 4 endpoints) | run lane-run-26, `signoff` |
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, among them slack, electrical (no slew or capacitance miss), clocks (port skew 0.451 ns), routing, drc (3,563 s), lvs, antenna, equiv, rtl, gatesim (24 of 24), coverage, mutants, power and ir | run lane-run-26, `signoff --record` |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, among them slack, electrical, clocks (port skew 0.342 ns), routing, antenna, drc (590 rules), lvs, equiv, rtl, gatesim (24 of 24), coverage (99.5% and 98.3%), mutants (93.3% and 90.0%), power, ir, levels and goals | run top-run-37 with lane-run-26, `signoff --record`, 2,803 s (top-run-32 as well) |
| Release bars | SIGNOFF PASS | lane SIGNOFF PASS, 30 checks (3,194 s); top SIGNOFF PASS, 31 checks, the record among them (2,139 s) | `signoff --release` on lane-run-26 and top-run-37 |
| Top global-route overflow | none | 0 | runs top-run-15 to top-run-23 |
| Top setup, hold and recovery slack, routed | 0 ns | met at every corner in both modes: setup +0.121 ns (slow; top-run-31 +0.048 ns), hold +0.052 ns (fast), recovery +0.196 ns | run top-run-37 on lane-run-26's views, `signoff` |
| Top routing, electrical and clocks | no open, short, slew or capacitance miss | every net routed with no marker, open or short; no slew or capacitance miss; clock pin slew 139.9 ps against 150 ps (typ); port skew 0.342 ns | run top-run-37, `signoff` |
| Top lvs | every net and pin | every net and pin of the top matches; the lanes are black boxes that lane-run-26's whole run passed | run top-run-37, `signoff` |
| Top drc, the kit's main rules | no marker | no marker, 590 rules; the lanes are black boxes that lane-run-26's whole run passed (top-run-31, read before that run: only `metal1_pin_Offgrid` in the kit's SRAM layout, 20,480 markers) | run top-run-37, `signoff`, 1,886 s |
| Nets over the antenna ratio | none | lane 0; top 0 (top-run-31 15, top-run-23 98) | runs lane-run-26 and top-run-37, `signoff` antenna |
| Strict antenna deck, the top's GDS | no marker | 70 markers on 14 gates, 4 of them over 220: 8 gates in the lane's own cell, 6 at the top (780 markers on top-run-32, 1,954 on top-run-19) | `make antenna-strict` on top-run-37 |
| Die area and aspect | 15,093,200 um2, 1.0 to 1.2 | 15,091,266 um2, 1.117 (4,106.4 x 3,675.06 um) | flow/top/config.mk; top-run-19 to top-run-23 |
| Clock insertion delay and skew through both levels | 5.1 ns and 0.7 ns | 5.28 ns and 0.92 ns (slow, open; 5.63 and 1.27 ns on lane-run-18), 2.34 ns and 0.42 ns (fast), latest at `u_lane1/u_correlator/live_column[0]`; the lane's own sinks spread over 0.90 ns | `make flat-timing` on top-run-37 and lane-run-26, sign-off's extractions |
| Flat setup and hold, functional mode | 0 ns | setup +0.121 ns (slow; -0.540 ns on top-run-31, before the seam return selects' buffers were strengthened), hold +0.125 ns (slow) and +0.029 ns (fast) | `make flat-timing` on top-run-37 and lane-run-26, sign-off's extractions |
| Static IR drop, lane plus top | 3% per rail (lane 1%, top 2%) | lane 0.056% (VDD) and 0.051% (VSS); top VDD 0.505%, VSS 0.145%; sums 0.562% and 0.195% (`make ir-sum`) | `signoff` ir on lane-run-26 and top-run-37 |
| Hand-off views read back | every view | every view of both levels: GDS, LEF with antenna values, netlist with diodes, Liberty and SPEF at three corners, SDC of both modes; the readback's setup and hold equal sign-off's | `make handoff-lane` on lane-run-26, `make handoff-top` on top-run-37 |

## Status

Both levels are signed off on their databases of record. The whole
`signoff` run of lane-run-26 (every check, `--record`) ends in SIGNOFF
PASS with 29 checks passed, and that of top-run-37 (every check,
`--record`, with lane-run-26 as the lane) in SIGNOFF PASS with 30 checks
passed and none open. `signoff --release` passes on both (lane 30
checks, top 31). At the top, drc and lvs take the lanes as black
boxes that lane-run-26's run passed. These databases come from named edits
on routed databases, which a clean checkout's `make signoff` does not
repeat (see the open items). The RTL was revised after the freeze at commit
e1a5ea3 for the reasons listed in runs/README.rst, and the bench, coverage
and mutants pass at both levels on it. signoff/pending lists every known
miss with its figure and cause.

The lane of record is lane-run-26 (runs/lane-run-21.rst). lane-run-18's
three misses (setup -0.248 ns, 16 slew and one capacitance miss, port
skew 0.79 ns) were each read on sign-off's own parasitics and mended by a
list of named edits on the routed lane, which the repair stage sources
before it routes the touched nets again on their kept guides
(`ECO_REPAIR_STEPS=edits`, `ECO_EDIT_TCL`): buffers beside far drivers,
stronger fanout buffers, and for the port skew the heads of five chains of
clock wire buffers behind `u_gate_ctrl` moved onto earlier nets of the same
gated tree, with delay cells restoring the hold that the moved registers
took (design review DR-38, DR-39). Three lists (lane-run-21, lane-run-22,
lane-run-26) took setup to +0.123 ns, hold to +0.028 ns and port skew to
0.451 ns. Diodes at every lane input, so that the lane's LEF would give
the top's antenna check a diffusion area at each pin, detoured 177 input
nets to over 50 fF at the crowded pin edges and were given up, as were
diodes beside each input's first load, which stands at the pin edge too
(DR-41).

The top of record is top-run-37 (runs/top-run-33.rst): top-run-27 with a
list of named edits and a repair round on lane-run-21's views (top-run-28:
`test_mode` buffered from its port, stronger output drivers, the one late
clock pin on its sibling leaf, DR-40), lane-run-26's antenna values brought
into its database (`make top-relink`, top-run-30), a round that routed its
eight open nets again (top-run-31), and a second list of named edits
(flow/top/eco_edits_2.tcl, top-run-32): a diode beside each of the 17 pins
that top-run-31 left over the antenna ratio, just outside the lane's edge
at a lane pin (DR-42), and 227 top buffers on the seam return selects'
trees made `sg13g2_buf_4`, as flat timing found them
(scripts/flat_resize.tcl, DR-43). Sign-off's antenna check then found no
net over the ratio (15 before), top setup rose from +0.048 to +0.113 ns,
and flat setup from -0.540 to +0.113 ns. The strict antenna deck still
found 165 gates over the ratio, so a third list put a diode beside the 94
top pins behind them (flow/top/eco_edits_3.tcl, from
scripts/strict_antenna_pins.py, DR-45), and two lists and an antenna round
mended what the reroutes broke: one net over the ratio and three drivers
over 300 fF (top-run-34 to top-run-37). The deck then found 14 gates.

The main open items are:

- The strict antenna deck (`make antenna-strict`), which counts a diode
  only on a gate's own net below the wire, found 70 markers on top-run-37,
  on 14 gates (780 on top-run-32). Eight are in the lane's own cell, two
  of them at 234 against 200, and six at the top, one at 267
  (`u_seam23/_1853_`, pin B). Sign-off's antenna check passes at both
  levels (`antenna_strict` in signoff/pending).
- Through both levels the clock's insertion delay (5.28 ns) and skew
  (0.92 ns) at the slow corner miss 5.1 and 0.7 ns. The lane's own sinks
  spread over 0.90 ns behind its clock pin, so this needs a new tree in the
  lane (`flat_clock` in signoff/pending).
- The far ends of the arms hold no logic over 498.96 um (north end of the
  south-to-north arm) and 204.48 um (east end of the west-to-east arm),
  against 30 um for a plain channel (`make die-check`, design review
  RV-5).
- Lane utilisation 54.6% and logic density 71.1% at placement (lane-run-6's
  placement, which every later lane keeps).
- The clock-gate rules of the specification, section 8.4, are checked by
  `make gate-check`, a monitor beside the testbench over the fifteen RTL
  bench runs, which passes. Sign-off's own bench cannot carry it (its
  gate-level and mutant runs have no hierarchy to read), so the two mutants
  that hold an enable open still survive sign-off's mutant check (design
  review DR-27).
- Ten mutants survive the bench (six in the lane, four at the top). By
  reasoning from the RTL, and in a scratch simulation that is not kept,
  none changes an output at the ports, so no bench test was added
  (design review DR-44).
- The figures of record come from named edits on routed databases, which a
  clean checkout's `make signoff` does not repeat: it builds the lane and
  the top through the flow alone (no repair round, no edit list). Release
  1.0 is not made, and no clean-checkout `make signoff` has run, although
  `signoff --release` passes on both databases of record.
- `signoff` can lose a bench start to a race between its own threads
  ("Text file busy"); `make ci` then runs that step once more and says so.

## Building and testing

Required tools: the `signoff` sign-off command, OpenROAD-flow-scripts with
the ihp-sg13g2 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog and KLayout, and Python 3 for the model. The test command, which
CI runs, is

    make ci

It runs lock, design, bench, coverage and mutants at both levels, the
clock-gate enable check (`make gate-check`), places the lane with its
landing checks, and runs `signoff --early` on the placed
lane and on the top's synthesized netlist. Other targets:

| Target | Result |
|---|---|
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-route`, `lane-finish` | Lane stages, in build/lane |
| `make lane-abstract` | Lane LEF and Liberty, one corner a session |
| `make top-synth` ... `top-finish` | Top stages, in build/top |
| `make lane-eco`, `make top-eco` | Repair stage on each level's routed database; `ECO_REPAIR_STEPS=edits` with `ECO_EDIT_TCL` applies a list of named edits (flow/lane/eco_edits*.tcl, flow/top/eco_edits*.tcl). The top's second and third lists read cell and pin lists written by scripts/flat_resize.tcl (OpenSTA, flat timing) and scripts/strict_antenna_pins.py (OpenROAD's Python, from `make antenna-strict`'s report) |
| `make top-relink` | The lane's current antenna values in the routed top's database, then its report and GDS (`TOP_ECO_HOME`, `LANE_VIEWS`) |
| `make lane-check` | Floorplan, pin plan and scan targets on the placed lane |
| `make x-check`, `gate-check`, `scan-shift`, `power-ratio`, `flat-timing`, `die-check`, `ir-sum`, `antenna-strict` | The project's own checks, run by `make signoff` |
| `make offgrid-check` | Off-grid drc markers against the kit SRAM's vertices; for a drc run that reads the SRAM's layout (top-run-31 and earlier) |
| `make cap-calibrate` | Extracted against estimated wire capacitance of a routed lane (the factors of flow/scripts/rc_scale.tcl) |
| `make handoff-lane`, `handoff-top` | Hand-off views of each level in build/handoff |
| `make signoff` | Both levels to GDS, `signoff` on each, every own check and both hand-offs, two chains side by side where neither needs the other; build/signoff/summary.txt gets one line a step |
| `python3 model/gen_cases.py` | Regenerates tests/cases from the model |

## Contents

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, design review, integration notes |
| rtl/ | Lane units (rtl/lane), top units (rtl/top), shared wrappers (rtl/common) |
| tb/ | Self-checking testbench of `levee_dre`, twelve runs |
| model/ | Bit-exact reference model and case generator |
| tests/cases/ | Generated frames and expected outputs |
| constraints/ | SDC for each level and mode |
| flow/ | Flow settings and hook scripts for each level |
| scripts/ | Landing and project checks |
| signoff/, designs/ | Sign-off configurations, locked limits, open items |
| runs/ | Run table and records |
