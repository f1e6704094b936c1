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

The top's RTL changed at commit 0df7fde, in its sensor FIFO and frame
control (reasons in the freeze note of runs/README.rst): a sensor reset
now keeps the beats taken before it, a live frame that starts while eight
frames wait for their outputs is dropped, and a cut after a frame's shift
command leaves it as it is. The current RTL is laid out as lane-run-36
and top-run-50 (runs/top-run-47.rst, runs/top-run-48.rst). lane-run-36 is
the committed lane flow from a clean start, and its whole `signoff` run
ends in SIGNOFF PASS. top-run-49 is the committed top flow on lane-run-36's
views, its repair stage with the buffer-chain rule (top-run-48), then the
lane's final master brought in (`make top-relink`) and a round of diodes
on the kept routing (`make top-round`, top-run-49), and top-run-50 is
top-run-49 with one long-net buffer made stronger by a named edit
(flow/top/eco_edits_6.tcl). The following table gives what was run on
them.

| Target | Limit | Current RTL: lane-run-36, top-run-49 and top-run-50 |
|---|---|---|
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`signoff run signoff/lane.toml --record`) |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 30 checks (top-run-50, `signoff run signoff/top.toml --record -D top_work=build/top-r50`) |
| Testbench runs | all pass | 12 of 12 at both levels, and the ten extra runs at the top |
| Line and branch coverage | 90% | lane 99.8% and 99.5%, top 99.2% and 98.0%, by the design's bench alone |
| Mutants caught, all and control | 85% and 70% | lane 90.0% and 85.0%, top 93.3% and 90.0%, the survivors of design review DR-44 |
| Clock-gate enable rules | every enable | 22 of 22 RTL runs (`make gate-check`) |
| Lane setup and hold, port skew | 0 ns, 0.5 ns | setup +0.092 ns, hold +0.049 ns, port skew 0.457 ns |
| Lane slew, capacitance, antenna, drc, lvs, gate-level simulation | clean | clean; gate-level simulation 24 of 24 |
| Top setup and hold | 0 ns | setup +0.205 ns (slow), hold +0.004 ns (fast) (top-run-50) |
| Top slew, capacitance, fanout, antenna | kit limits, none | none (top-run-50; top-run-49 had 3 slews 8 ps over, which its edit mends) |
| Top crossings | every crossing listed, with its structure | 10 of 10 (top-run-50) |
| Top drc, lvs, routing, gate-level simulation | clean | drc (main rules, lanes as black boxes), lvs (every net and pin), routing clean; gate-level simulation 24 of 24; IR drop VSS 0.14% (top-run-50) |
| Scan shift through every chain, routed netlists | all shift | lane 8 of 8 (lane-run-36), top 38 of 38 (top-run-50) |
| Hand-off views read back | every view | lane written and read back (lane-run-36); top written and read back (top-run-50; its own timing of the flow's extraction reads setup +0.423 ns, hold +0.024 ns) |
| Comparator outputs valid after the `clk` port edge (design review DR-16, RV-3) | 4.535 ns | 6.863 ns at the slow corner (`cmp_data[0]`, open), 2.989 ns at the fast corner (`make flat-timing`, top-run-49 with lane-run-36, sign-off's extractions) |
| Flat setup and hold, functional mode | 0 ns | setup -0.412 ns (slow, open, seam return into lane 1), hold +0.150 ns (slow) and +0.004 ns (fast); shift mode setup +7.554 ns, hold +0.004 ns (top-run-49) |
| Clock insertion delay and skew through both levels | 5.1 ns and 0.7 ns | 5.727 and 1.059 ns (slow, open), 2.480 and 0.424 ns (fast) (top-run-49) |
| Strict antenna deck, the top's GDS | no marker | 1,036 markers on top-run-48 (open); not run to its end on top-run-49 or top-run-50 |

Release 1.0 is commit cd869a3, and it is not signed off. Its `make
signoff` on a clean checkout (runs/release-1.0.rst, doc/release.rst)
rebuilt both levels through the flow alone as lane-run-28 and top-run-38,
ran `signoff` on each and every own check, and built both hand-offs.
Neither rebuilt level passes `signoff`. The databases of record,
lane-run-26 (runs/lane-run-21.rst) and top-run-37 (runs/top-run-33.rst),
pass whole and release `signoff` runs, but they were made by repair rounds
and lists of named edits on routed databases of earlier commits, which the
release commit cannot rebuild. The following table gives each target with
the release run's figure and, where it differs, the figure of record. Both
were built from the RTL of commit 4b29da6 (the revision after the first
full pass). The top's RTL has changed since, in its sensor FIFO and frame
control (reasons in the freeze note of runs/README.rst), so neither column
holds a layout of the current top.

| Target | Limit | Release 1.0: lane-run-28, top-run-38 | Record: lane-run-26, top-run-37 |
|---|---|---|---|
| Frame time | 15,000 cycles (plan 14,914) | 14,884 cycles (`workload`, FRAME_CYCLES) | same |
| Reference-read latency, address issue to window register | 4 cycles | 4 cycles (`workload`, REF_READ_CYCLES) | same |
| Coarse search and line refinement, `MAC_LANES` = 2 | within the frame pace | 8,692 cycles in the `workload` run; 8,316 to 8,715 over the runs (link run 8,715 against about 8,934 allowed) | same |
| Delay from a live frame's `sen_sof` to its aligned output | none (interface document) | first beat 24,846 cycles (216.0 us), last beat 33,038 cycles (287.3 us) | same |
| Two lines 5.5 lines apart (design review DR-26) | final ty within 0.5 line | within 0.03 line (case `line_pair`, `flat_lines` run) | same |
| Testbench runs | all pass | 12 of 12 at both levels, the three extra runs too | same |
| Clock-gate enable rules (specification, section 8.4) | every enable | 26 enables, 15 of 15 RTL runs (`make gate-check`, CI of commit 8887164; not a step of the release run) | not checked then |
| Line and branch coverage | 90% | lane 99.8% and 99.5%, top 99.5% and 98.3% | same |
| Mutants caught, all and control | 85% and 70% | lane 90.0% and 85.0%, top 93.3% and 90.0% | same |
| Idle-to-full standard-cell power | 15% | 3.7%: 17.2 mW idle (685.3 to 1,170.0 us), 459.0 mW full (214.2 to 680.7 us), every pin annotated | 3.7%: 16.7 mW idle, 456.9 mW full |
| Cells at synthesis | lane 100,000, top 42,000 | lane 75,423, top 32,722 | same |
| Lane starting utilisation | 52% +/- 2% | 54.6% (open) | same |
| Lane logic-region density at placement | 65% | 71.1% (open) | same |
| Scan chain length | 1,200 flops | lane 8 chains of 1,142 and 1,143; top's own 1,111, 634 and 79 | same |
| Scan shift through every chain, routed netlists | all shift | 38 of 38 | 38 of 38 |
| Lane setup and hold | 0 ns | setup -0.340 ns (4 endpoints), hold -0.077 ns (slow), -0.066 ns (fast, 30 endpoints) | +0.123 ns, +0.028 ns |
| Lane port-register clock skew | 0.5 ns | 0.862 ns (slow, 106 of 9,143 registers over) | 0.451 ns |
| Lane slew and capacitance | kit limits | 3 pins over the slew limit (2.656 against 2.507 ns), 4 drivers over 300 fF (329.8 fF) | none |
| Lane nets over the antenna ratio | none | 1 (`live_data[27]`, 223 against 200) | none |
| Lane drc (main and extra decks), lvs, routing | clean | clean (drc 3,240 s) | clean |
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; slack, clocks, electrical, antenna and record failed | SIGNOFF PASS, 29 checks |
| Top setup and hold | 0 ns | setup -0.434 ns (77 endpoints, `u_solver` accumulator), hold +0.060 ns | +0.121 ns, +0.052 ns |
| Top slew, capacitance and fanout | kit limits | 38 slew misses (3.209 ns), 23 drivers over 600 fF (782.7 fF), 2 fanout misses (24 against 8) | none |
| Top nets over the antenna ratio | none | 120 | none |
| Top clocks, drc (main rules, lanes as black boxes), lvs, routing | clean | clean | clean |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 25 checks passed; slack, electrical, antenna, levels (the lane's verdict) and record failed | SIGNOFF PASS, 30 checks |
| Release bars | SIGNOFF PASS | not run, since both whole runs fail | `signoff --release` passes at both levels |
| Strict antenna deck, the top's GDS | no marker | 1,756 markers | 70 markers on 14 gates |
| Die area and aspect | 15,093,200 um2, 1.0 to 1.2 | 15,091,266 um2, 1.117 (4,106.4 x 3,675.06 um) | same |
| Clock insertion delay and skew through both levels | 5.1 ns and 0.7 ns | 6.06 and 1.43 ns (slow), 2.63 and 0.58 ns (fast), on sign-off's extractions; the run's own step read the flow's extraction (5.92 and 1.37 ns) | 5.28 and 0.92 ns (slow, open), 2.34 and 0.42 ns (fast) |
| Flat setup and hold, functional mode | 0 ns | setup -0.709 ns (slow), hold -0.026 ns (slow) and -0.035 ns (fast), on sign-off's extractions | setup +0.121 ns, hold +0.125 ns (slow) and +0.029 ns (fast) |
| Static IR drop, lane plus top | 3% per rail (lane 1%, top 2%) | VDD 0.577% (lane 0.051%, top 0.526%), VSS 0.195% | VDD 0.562%, VSS 0.195% |
| Hand-off views read back | every view | both levels written and read back; the readback's setup and hold equal sign-off's | both levels |

Since the release, lane-run-35 (the committed lane flow's rebuild,
runs/lane-run-35.rst) passes a whole `signoff` run with setup +0.092 ns,
hold +0.049 ns and port skew 0.457 ns; runs/signoff.csv holds its
figures, and the table's record column keeps lane-run-26, the lane inside
the top of record.

The release run's figures come from build/signoff/summary.txt and the
`signoff` reports of the release clone; the record column's from the
records named (runs/signoff.csv held the lane's until lane-run-35's run).
The clean-clone CI result of each landed commit is in runs/README.rst.

## Status

The current RTL (commit 0df7fde) is laid out as lane-run-36 and
top-run-50 (runs/top-run-48.rst). lane-run-36, the committed lane flow
from a clean start, passes a whole `signoff` run (SIGNOFF PASS, 29
checks) with lane-run-35's figures. On the top, the repair stage now
removes chains of single-load buffers ahead of its setup repair and its
size step, as the lane's does: the first round's own setup repair had
strung chains of 23 to 36 buffers in `u_solver`, and removing them took
top setup from -0.674 ns (top-run-47) to +0.202 ns (top-run-48). That top
was placed and routed on the lane's clock-tree views, and its database
kept that lane master. `make top-relink` now replaces the master by the
routed lane's LEF (scripts/lane_master_relink.py), after which 67 lane
inputs and two top gates were over the antenna ratio; `make top-round`
mended them with diodes on the kept routing (top-run-49), and a named edit
made one long-net buffer stronger for three slews 8 ps over the limit
(flow/top/eco_edits_6.tcl, top-run-50). top-run-50's whole `signoff` run ends in SIGNOFF PASS, 30 checks, so the current RTL is signed off at both levels. Flat timing through
both levels misses setup by 0.412 ns on a seam return select (top-run-49),
and the comparator outputs are valid 6.863 ns after the `clk` port edge
against 4.535 ns.

The databases of record below, and the hand-off of release 1.0, hold the
earlier top RTL. `make handoff-lane` and `make handoff-top` were run on
lane-run-36 and top-run-50 and read back every view.

Release 1.0 (commit cd869a3) is not signed off. Its clean-checkout `make
signoff` ended in FAIL, 14 steps with 4 failed: the lane's and the top's
sign-off runs, the strict antenna deck (1,756 markers on the top's GDS)
and flat timing (setup -0.709 ns, clock insertion 6.06 ns and skew 1.43 ns
at the slow corner). The rebuilt lane, lane-run-28, misses in the same
classes as lane-run-18 did before its named edits: setup at the
interpolator's filter taps, hold and clock skew at the port registers, a
few slews and capacitances, and one net over the antenna ratio. The
rebuilt top, top-run-38, misses as top-run-19 to top-run-23 did: setup in
the solver's accumulator, slews and capacitances on the long seam and port
nets, and 120 nets over the antenna ratio. drc, lvs, routing, the bench,
coverage, mutants, gate-level simulation, power and IR drop pass at both
levels, and so do scan shift through all 38 chains and the hand-off
readback of the lane and the top.

The databases of record are signed off. The whole `signoff` run of
lane-run-26 (every check, `--record`) ends in SIGNOFF PASS with 29 checks
passed, and that of top-run-37 (every check, `--record`, with lane-run-26
as the lane) in SIGNOFF PASS with 30 checks passed and none open. `signoff
--release` passes on both (lane 30 checks, top 31). At the top, drc and
lvs take the lanes as black boxes that lane-run-26's run passed. These
databases were made by repair rounds and lists of named edits on routed
databases of earlier commits, and the release commit does not rebuild
them. signoff/pending lists every known miss with its figure and cause,
the release's rebuild among them.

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

Since the release, the fixes of the named edits are being made rules of
the repair stages, so that a clean checkout rebuilds what was signed off.
The lane's stage now moves late branches of its gated clock trees onto
earlier nets of the same tree until no register is estimated over 0.4 ns
after the mean, moves the clock gates' test enables up `scan_en`'s buffer
chain, buffers nets near their slew or over their capacitance limit
beside the driver, removes chains of single-load buffers on near-critical
paths ahead of each setup repair, runs one repair round and, after its
antenna rounds, one pass on the final routing's extraction (design review
DR-46, DR-48; runs/lane-run-30.rst, runs/lane-run-35.rst). Run whole on
lane-run-28's route (lane-run-35), the whole `signoff` run (every check,
`--record`) ends in SIGNOFF PASS with 29 checks passed: setup +0.092 ns,
hold +0.049 ns, port skew 0.457 ns, no slew, capacitance or antenna miss,
drc, lvs, gate-level simulation, coverage and mutants as on lane-run-26.
It is the first lane signed off that the committed flow builds without
named edits, and runs/signoff.csv holds its figures; the hand-off keeps
lane-run-26, the lane inside top-run-37, until a top built on lane-run-35
is signed off. The
top's stage now repairs slew, capacitance and fanout after its setup
repair, adds rounds of diodes and hold buffers on kept routing, and ends
with a sizing round on the final routing's extraction (cells on paths near
a miss tried at every stronger drive with the wires' parasitics kept,
buffers beside long nets' drivers) and a round of long-net buffers and
hold on the final wires (DR-47, DR-49; runs/top-run-39.rst,
runs/top-run-42.rst). Run whole on top-run-38's route with lane-run-35's
views (top-run-44), `signoff --only slack,electrical,antenna,clocks`
passes all four: setup +0.188 ns, hold +0.056 ns (top-run-46, on
lane-run-28's views: +0.169 and +0.052 ns), and a run of every check
but bench, coverage, mutants and drc passes all but lvs and levels, which
find no run of the lane's own that names its GDS, since lane-run-35's run
was given its work folder outside the project. The top's stage was first
judged by whole runs on top-run-48 to top-run-50 (runs/top-run-48.rst).

The main open items are:

- The current layouts were made across sessions. A clean-checkout
  `make signoff` takes longer than a working session (lane-run-36's stage
  alone ran 225 minutes beside the top's), so the current layouts were
  built across sessions, and the top's on the lane's clock-tree views; no
  clean-checkout run has rebuilt them.
- Flat setup misses by 0.412 ns at the slow corner on the seam return
  select `u_seam12/left_ret_valid`, through chains of `sg13g2_buf_1`
  fanout buffers into lane 1 (top-run-49 with lane-run-36, design review
  DR-43's class; `flat_setup` in signoff/pending). The lane's Liberty
  views give a pin's setup at one slew, so the top's own timing passes.
  The top of record was mended by edits from scripts/flat_resize.tcl,
  which the top's flow does not run.
- The comparator outputs are valid 6.854 ns after the `clk` port edge at
  the slow corner against 4.535 ns (design review DR-16, RV-3): their
  registers take the clock at the top tree's mean arrival (4.90 ns) and the
  path to the port adds 1.60 ns (`cmp_valid_time` in signoff/pending).
- The release does not rebuild its databases of record. The lane's
  stage, run whole on the release's routed lane, passes a whole `signoff`
  run (lane-run-35), and the top's stage passes the slack, electrical,
  antenna and clocks checks on the release's routed top with lane-run-35's
  views (top-run-44; its lvs and levels wait for a run of lane-run-35
  given its work folder under build/), but no
  clean-checkout `make signoff` has run on them: the lane's stage takes
  about two and a half hours, which such a run adds to its 245 minutes.
  Flat sizing of the seam return selects and the strict deck's pin diodes
  have no flow step yet: flat timing of top-run-44 with lane-run-35 misses
  setup by 0.091 ns on the seam return into lane 1 (design review DR-43's
  class).
- The strict antenna deck (`make antenna-strict`), which counts a diode
  only on a gate's own net below the wire, found 70 markers on top-run-37,
  on 14 gates (780 on top-run-32). Eight are in the lane's own cell, two
  of them at 234 against 200, and six at the top, one at 267
  (`u_seam23/_1853_`, pin B). Sign-off's antenna check passes at both
  levels (`antenna_strict` in signoff/pending).
- Through both levels the clock's insertion delay (5.28 ns) and skew
  (0.92 ns) at the slow corner miss 5.1 and 0.7 ns (5.63 and 1.01 ns on
  the rebuilt pair, top-run-44 with lane-run-35). The lane's own sinks
  spread over 0.90 ns behind its clock pin, so this needs a new tree in the
  lane (`flat_clock` in signoff/pending).
- The far ends of the arms hold no logic over 498.96 um (north end of the
  south-to-north arm) and 204.48 um (east end of the west-to-east arm),
  against 30 um for a plain channel (`make die-check`, design review
  RV-5).
- Lane utilisation 54.6% and logic density 71.1% at placement (lane-run-6's
  placement, which every later lane keeps).
- The clock-gate rules of the specification, section 8.4, are checked by
  `make gate-check`, a monitor beside the testbench over the twenty-two RTL
  bench runs, which passes. Sign-off's own bench cannot carry it (its
  gate-level and mutant runs have no hierarchy to read), so the two mutants
  that hold an enable open still survive sign-off's mutant check (design
  review DR-27).
- Ten mutants survive the bench (six in the lane, four at the top). By
  reasoning from the RTL, and in a scratch simulation that is not kept,
  none changes an output at the ports, so no bench test was added
  (design review DR-44).
- `signoff` can lose a bench start to a race between its own threads
  ("Text file busy"); `make ci` then runs that step once more and says so.
- The sensor reset reaches the FIFO's write side as data: `cap_run` and
  `cap_valid` sample it at each `sen_clk` edge beside the beat, so a reset
  that falls within a register's aperture can leave them metastable for
  one `sen_clk` cycle (16 ns, less the logic behind them) before the write
  side uses them. No check of this project or of `signoff` judges such a
  reset-domain crossing.

The lists of named edits that made the databases of record
(flow/lane/eco_edits*.tcl, flow/top/eco_edits*.tcl, flow/top/eco_*.txt,
with scripts/flat_resize.tcl and scripts/strict_antenna_pins.py behind
them) are kept outside the build and CI. They run with
`ECO_REPAIR_STEPS=edits` and `ECO_EDIT_TCL` on the routed databases of
commit b1caf62 (the lane's lists and the top's first), commit 1483a9b
(the top's second) and commit 9b87f51 (the top's third to fifth).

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
| `make top-relink` | The lane's master in the routed top's database replaced by its current LEF's (scripts/lane_master_relink.py), then the top's report and GDS (`TOP_ECO_HOME`, `LANE_VIEWS`) |
| `make top-round` | A repair round on a relinked top's final database (`TOP_ROUND_FROM`), routing kept: hold and antenna rounds by default, `TOP_ROUND_STEPS="edits hold antenna"` with `ECO_EDIT_TCL` for named edits, in a work folder of its own (`TOP_ROUND_HOME`, default build/top-round); sign-off then reads it with `-D top_work=` that folder |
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
| doc/ | Specification, interface, design review, integration notes, release note |
| rtl/ | Lane units (rtl/lane), top units (rtl/top), shared wrappers (rtl/common) |
| tb/ | Self-checking testbench of `levee_dre`, twelve runs and ten more, and the clock-gate enable monitor |
| model/ | Bit-exact reference model and case generator |
| tests/cases/ | Generated frames and expected outputs |
| constraints/ | SDC for each level and mode |
| flow/ | Flow settings and hook scripts for each level |
| scripts/ | Landing and project checks |
| signoff/, designs/ | Sign-off configurations, locked limits, open items |
| runs/ | Run table and records |
