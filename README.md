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

![Routed lane](doc/images/lane_run36.png)

*The lane of run lane-run-36 (1,840 x 1,620 um): the macro column with its
three channels on the west, the logic region on the east, the seam pins at
the south end of the east edge and the other buses on the south edge.*

![Routed top](doc/images/top_run53.png)

*The top of run top-run-53 (4,106.4 x 3,675.06 um) with its four lanes, the
434.7 um west-to-east arm and the 426.4 um south-to-north arm.*

## Status

LEVEE-DRE is not signed off. The design is signed off when one `make
signoff` from a clean checkout gives SIGNOFF PASS at both levels and every
own check passes. On the current layout, lane-run-36 and top-run-53:

- No clean-checkout `make signoff` has built it, and no `signoff
  --release` run has judged it. The lane is the committed lane flow from a
  clean start. The top was built in separate runs on the lane's clock-tree
  views, then repaired, its lane master relinked, and mended by rounds on
  its kept routing and one named edit (runs/top-run-48.rst,
  runs/top-run-51.rst).
- Own checks fail on it: `make flat-timing`, on the clock's insertion
  delay (5.526 ns against 5.1 ns) and skew (0.956 ns against 0.7 ns) and
  on the comparator outputs' valid time (6.867 ns against 4.535 ns), and
  `make antenna-strict` (116 markers against none).

A next layout is built and not yet judged at the top: lane-run-37
(lane-run-36 after `make lane-strict`, whose whole `signoff` run gives
SIGNOFF PASS, 29 checks, and on whose own GDS the strict deck finds no
marker) with top-run-55 (top-run-53 after two strict
rounds of the new rule, relinked to lane-run-37). The strict deck, the
top's `signoff` run and the own checks have not run on top-run-55
(runs/lane-run-37.rst), so the layout of record stays lane-run-36 with
top-run-53.

The top that `make signoff` builds from a clean checkout of commit
5611b4c (build/top-final) holds one strict deck marker:
`u_seam12/_1070_/A` on `nbr_rsp_data[474]` (lane 1's output
`nbr_rsp_data[218]`), 465 on Metal4 against 200, a miss. `make
top-strict` runs the deck on each round's GDS and mends in further rounds
while it finds a marker (design review DR-53); no build has run those
rounds yet.

What passes on it: the whole `signoff` runs of lane-run-36 (SIGNOFF
PASS, 29 checks) and top-run-53 (SIGNOFF PASS, 30 checks); flat setup and
hold through both levels; the power ratio, the IR sum, scan shift, the
four-state reset, the clock-gate rules, the lane's floorplan and the die
checks (with the open items listed below); and both hand-offs, written and
read back.

## Targets and results

The current RTL is that of commit 0df7fde. Its layout is lane-run-36 and
top-run-53. top-run-53 is top-run-50 (the top's flow and repair stage on
lane-run-36's views, the relinked lane master, a diode round and the named
edit of flow/top/eco_edits_6.tcl) with the strict round of `make
top-strict` (top-run-52: the flat step, a diode beside each pin behind the
strict deck's markers on top-run-50, the lanes' clock pins brought to a
lead of 3.2 ns, hold and antenna rounds) and its round of long-net buffers
and hold (runs/top-run-51.rst). The following table gives each target with
its figure on that layout.
Figures of the bench come from top-run-53's whole `signoff` run, on the
RTL of commit 0df7fde.

| Target | Limit | Figure | Run or check |
|---|---|---|---|
| Frame time | 15,000 cycles (plan 14,914) | 14,884 cycles | bench `workload` run, FRAME_CYCLES |
| Reference-read latency, address issue to window register | 4 cycles | 4 cycles | bench `workload` run, REF_READ_CYCLES |
| Coarse search and line refinement, `MAC_LANES` = 2 | within the frame pace | 8,692 cycles | bench `workload` run |
| Delay from a live frame's `sen_sof` to its aligned output | none (interface document) | first beat 24,846 cycles (216.0 us), last beat 33,038 cycles (287.3 us) | bench `workload` run |
| Idle-to-full standard-cell power | 15% | 3.8%: 17.4 mW idle (685.3 to 1,170.0 us), 458.5 mW full (214.2 to 680.7 us), every pin annotated | `make power-ratio`, lane-run-36 and top-run-53 |
| Testbench runs | all pass | 12 of 12 at both levels, and the ten extra runs at the top | `signoff` bench |
| Line and branch coverage | 90% | lane 99.8% and 99.5%, top 99.5% and 98.4% | `signoff` coverage |
| Mutants caught, all and control | 85% and 70% | lane 90.0% and 85.0%, top 93.3% and 90.0% | `signoff` mutants, survivors in design review DR-44 |
| Clock-gate enable rules | every enable | 22 of 22 RTL runs | `make gate-check` |
| Four-state reset | every output known | 4 of 4 | `make x-check` |
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks | lane-run-36, `signoff run signoff/lane.toml --record` |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-run-53, `signoff run signoff/top.toml --record -D top_work=build/top-r53` |
| Lane setup and hold, port skew | 0 ns, 0.5 ns | setup +0.092 ns, hold +0.049 ns, port skew 0.457 ns | lane-run-36 |
| Top setup and hold | 0 ns | setup +0.206 ns (slow), hold +0.001 ns (fast) | top-run-53 |
| Slew, capacitance, fanout, nets over the antenna ratio | kit limits, none | none at either level | lane-run-36, top-run-53 |
| drc, lvs, routing, gate-level simulation | clean | clean at both levels (the top's drc on the main rules, the lanes as black boxes that lane-run-36's run passed; top drc 3,907 s); gate-level simulation 24 of 24 at each | lane-run-36, top-run-53 |
| Static IR drop, lane plus top | 3% per rail | VDD 0.649% (lane 0.051%, top 0.598%), VSS 0.195% | `make ir-sum` |
| Scan shift through every chain, routed netlists | all shift | lane 8 of 8, top 38 of 38 | `make scan-shift` |
| Flat setup and hold through both levels, functional mode | 0 ns | setup +0.119 ns (slow, inside a lane), hold +0.150 ns (slow) and +0.001 ns (fast, `cmp_data[15]` to `u_out_merge`); shift mode setup +7.737 ns (slow), hold +0.001 ns (fast) | `make flat-timing`, sign-off's extractions |
| `clk` insertion delay and skew through both levels | 5.1 ns and 0.7 ns | 5.526 and 0.956 ns (slow, missed), 2.409 and 0.396 ns (fast) | `make flat-timing` |
| Comparator outputs valid after the `clk` port edge (design review DR-16, RV-3) | 4.535 ns | 6.867 ns at the slow corner (`cmp_data[0]`, missed), 2.991 ns at the fast corner | `make flat-timing` |
| Strict antenna deck, the top's GDS | no marker | 116 markers on 11 gate inputs (missed): 34 in the lane's own cell, 40 at a lane gate whose cause is the lane's routing, 42 from the top's routing; 704 on top-run-50 before the strict step, 70 on the top of record; not run on top-run-55; 1 marker (`u_seam12/_1070_/A`, 465 on Metal4 against 200, missed) on the top that `make signoff` builds from a clean checkout of commit 5611b4c | `make antenna-strict` |
| Lane utilisation and logic density at placement | 52% +/- 2%, 65% | 54.6% and 71.1% (missed) | `make lane-check`, lane-run-6's placement |
| Die area and aspect; plain stretches of the arms | 15,093,200 um2, 1.0 to 1.2; 30 um | 15,091,266 um2, 1.117; 491.40 um (south-to-north arm, north end) and 212.16 um (west-to-east arm, east end), missed | `make die-check` |
| Hand-off views read back | every view | both levels written and read back; the top's views time setup +0.206 ns (slow) and hold +0.001 ns (fast) | `make handoff-lane`, `make handoff-top` |

signoff/pending lists every target that is missed, with its best figure
and cause. The clean-clone CI result of each landed commit is in
runs/README.rst.

## Open items

- No clean-checkout `make signoff` has built the current layout, and no
  `signoff --release` run has judged it (`current_rtl`,
  `release_rebuild` in signoff/pending). The release's clean-checkout run took 245
  minutes, and the lane's repair stage, which it lacked, adds about 225
  minutes. Here, `make top-eco` with the flat and align steps in its
  sizing round has not run; those steps ran in `make top-round` and `make
  top-strict` (runs/top-run-51.rst). `make lane-strict` ran once, on
  lane-run-36 with its deck report read in (about 60 minutes for its
  round, report and GDS; the deck on the lane takes about 30 more). Of
  the clean-checkout `make signoff` of commit 5611b4c only the strict
  deck's reading on its top is on record here (below).
- top-run-55 (runs/lane-run-37.rst) waits for the strict deck, its whole
  `signoff` run and the own checks; its strict rounds' own extraction
  reads hold at the fast corner at +0.00 ns.
- Through both levels the clock's insertion delay is 5.526 ns and its
  skew 0.956 ns at the slow corner, against 5.1 and 0.7 ns (`flat_clock`).
  A lane's latest register stands 3.62 ns behind the lane's clock pin and
  its own sinks spread over 0.95 ns, so this needs a shorter, tighter tree
  in the lane, or a shorter top tree; the align step brought the lanes'
  pins 0.1 to 0.2 ns earlier (design review DR-51).
- The comparator outputs are valid 6.867 ns after the `clk` port edge at
  the slow corner, against 4.535 ns (design review DR-16, RV-3;
  `cmp_valid_time`): their registers take the clock at the top tree's
  mean arrival, about 4.9 ns, and the output buffer and wire add about
  1.6 ns.
- The strict antenna deck (`make antenna-strict`), which counts a diode
  against a metal only where that metal and those below join it to the
  gate, finds 116 markers on top-run-53 (`antenna_strict`), on 11 gate
  inputs: 3 in the lane's own cell, `hold18173/A` in each lane, and 4 from
  the top's routing. Each had a diode or driver joined only through a
  higher metal (design review DR-52). The strict step now lists inputs by
  that reading, at both levels (`make lane-strict`, `make top-strict`),
  and on lane-run-37 and top-run-55 the lister reads every one of them
  joined below its failing metal. The deck finds no marker on
  lane-run-37's own GDS (62 on lane-run-36's); it has not run on
  top-run-55. The
  top of record had 70. Sign-off's antenna check passes at both levels.
- On the top that `make signoff` builds from a clean checkout of commit
  5611b4c, the deck finds one marker, `u_seam12/_1070_/A` on lane 1's
  output `nbr_rsp_data[474]`, 465 on Metal4 against 200
  (`antenna_strict`). A strict round's hold, diode, antenna and long-net
  steps route nets after the deck has read them, so `make top-strict`
  runs the deck on each round's GDS and, while it finds a marker,
  a further round with the strict, hold and antenna steps alone, up to
  three rounds; where the lister reads no input of a marked top cell as
  exposed, the input with the most metal takes the diode
  (design review DR-53). No build has run these rounds yet.
- Flat hold at the fast corner passes by 0.001 ns, on a top path from
  the `cmp_data[15]` register to `u_out_merge/merge_data[11]`; the top's
  own sign-off reads its hold on the same path.
- The far ends of the arms hold no logic over 491.40 um (north end of the
  south-to-north arm) and 212.16 um (east end of the west-to-east arm),
  against 30 um (`arm_plain_stretch`); the lane's utilisation (54.6%) and
  logic density (71.1%) at placement miss 52% +/- 2% and 65%
  (`utilisation`, `logic_density`).
- The flat step reads the lane's flow netlist, which lacks the lane's
  antenna diodes, so their parasitics are dropped with a warning; sign-off
  and `make flat-timing` read sign-off's netlist with them.
- The clock-gate rules of the specification, section 8.4, are checked by
  `make gate-check` beside the bench; sign-off's own bench cannot carry the
  monitor, so the two mutants that hold an enable open survive its mutant
  check (design review DR-27). Ten mutants survive the bench (design
  review DR-44).
- The sensor reset reaches the FIFO's write side as data: `cap_run` and
  `cap_valid` sample it at each `sen_clk` edge beside the beat, so a reset
  within a register's aperture can leave them metastable for one
  `sen_clk` cycle before the write side uses them. No check of this
  project or of `signoff` judges such a reset-domain crossing.
- The bench has no case of the `SEN_OVERRUN` flag for a frame dropped at
  the eight-frame limit, nor of the 65,535-frame count limit.
- `signoff` can lose a bench start to a race between its own threads
  ("Text file busy"); `make ci` and `make signoff` then run that step
  once more and say so.

## Release 1.0 and the databases of record

Release 1.0 is commit cd869a3, and it is not signed off: its clean-checkout
`make signoff` rebuilt both levels through the flow alone (lane-run-28,
top-run-38), and neither passed `signoff` (release note, LEVEE-DRE Release
1.0, sections 2 and 3; runs/release-1.0.rst). Its databases of record,
lane-run-26 and top-run-37, pass whole and release `signoff` runs, but
hold the top RTL before commit 0df7fde and were made by lists of named
edits on routed databases. The release's hand-off views and the
integration datasheet describe them, except where the datasheet names the
current layout.

The lists of named edits stay in the tree, outside the build and CI. They
run with `ECO_REPAIR_STEPS=edits` and `ECO_EDIT_TCL` on the routed
databases for which they were written: the lane's lists
(flow/lane/eco_edits*.tcl) and the top's first (flow/top/eco_edits.tcl) at
commit b1caf62, the top's second (flow/top/eco_edits_2.tcl, with
flow/top/eco_resize_2.txt) at commit 1483a9b, its third to fifth
(flow/top/eco_edits_3.tcl to eco_edits_5.tcl, with
flow/top/eco_diodes_3.txt) at commit 9b87f51, and its sixth
(flow/top/eco_edits_6.tcl) at commit 664dbe6 on top-run-49, whose
make top-round made top-run-50. scripts/lane_master_antenna.py, which
`make top-relink` ran until commit 4e7a588, stays beside them. The flat
step and the strict step of the top's repair stage now do what the second
and third lists did.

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
| `make lane-eco`, `make top-eco` | Repair stage on each level's routed database. The top's runs rounds of hold, setup, design, diode and sizing steps, with the flat step (scripts/flat_resize.tcl: flat timing with the lanes, weak buffers made stronger) and the align step (lanes' clock pins to their lead) in its sizing round. `ECO_REPAIR_STEPS=edits` with `ECO_EDIT_TCL` applies a list of named edits |
| `make top-relink` | The lane's master in the routed top's database replaced by its current LEF's (scripts/lane_master_relink.py), then the top's report and GDS (`TOP_ECO_HOME`, `LANE_VIEWS`) |
| `make top-round` | A repair round on a relinked top's final database (`TOP_ROUND_FROM`), routing kept, in a work folder of its own (`TOP_ROUND_HOME`): hold and antenna rounds by default, other steps by `TOP_ROUND_STEPS` |
| `make lane-strict` | The strict antenna deck on the lane's final GDS, the gate inputs behind its markers (scripts/strict_antenna_pins.py, `LEVEL=lane`), then a round of the lane's repair stage with the strict step alone (a diode in each input's row), its report and GDS, in build/lane; `LANE_STRICT_REPORT` may name the deck's report of an earlier run |
| `make top-strict` | The strict antenna deck on the repaired top's GDS, the gate inputs behind its markers and the lane inputs on their sub-nets (scripts/strict_antenna_pins.py), then a round with the flat, strict (a diode beside each pin), align, hold and antenna steps into build/top-final (`TOP_STRICT_HOME`), the top's final database; then the deck on each round's GDS and, while it finds a marker, a round with the strict, hold and antenna steps alone, up to `TOP_STRICT_ROUNDS` (3) in all, the round before kept in build/top-final-previous; `TOP_STRICT_REPORT` may name the deck's report of the first round's input |
| `make lane-check` | Floorplan, pin plan and scan targets on the placed lane |
| `make x-check`, `gate-check`, `scan-shift`, `power-ratio`, `flat-timing`, `die-check`, `ir-sum`, `antenna-strict` | The project's own checks, run by `make signoff`; the top's read `TOP_WORK` (build/top-final) and `TOP_SIGNOFF` (build/signoff/top) |
| `make offgrid-check` | Off-grid drc markers against the kit SRAM's vertices; for a drc run that reads the SRAM's layout (top-run-31 and earlier) |
| `make cap-calibrate` | Extracted against estimated wire capacitance of a routed lane (the factors of flow/scripts/rc_scale.tcl) |
| `make handoff-lane`, `handoff-top` | Hand-off views of each level in build/handoff |
| `make signoff` | Both levels to GDS (the lane through `make lane-eco` and `make lane-strict`, the top through `make top-eco` and `make top-strict`), `signoff` on each, every own check and both hand-offs, two chains side by side where neither needs the other; build/signoff/summary.txt gets one line a step |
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
