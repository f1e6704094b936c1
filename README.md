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

*The lane of run lane-run-5 after its repair stage (1,840 x 1,620 um): the
macro column with its three channels on the west, the logic region on the
east, the seam pins at the south end of the east edge and the other buses
on the south edge. The router ended with no marker.*

![Routed top](doc/images/top_routed.png)

*The top of trial run top-run-15 after detailed routing (4,106.4 x 3,675.06
um) with its four lanes, the 434.7 um west-to-east arm and the 426.4 um
south-to-north arm. Its global route had no overflow, and its 161 router
markers lie beside two lanes' seam pins. The north end of the
south-to-north arm and the east end of the west-to-east arm hold wires but
little logic.*

## Targets and results

The function figures come from `signoff` runs on commit 4b29da6, the RTL
as revised after the first full pass (reasons in the freeze note of
runs/README.rst); the benches' figures are the same on every later commit.
The flow figures come from the runs named, whose records are in runs/. The
lane of record is lane-run-5 (runs/lane-run-5.rst), whose netlist comes
from the RTL before commit 4b29da6 changed one register write in the
correlator to a form that Verilator reads the same way as Yosys; the
function is the same. The top of record for sign-off is still top-run-13,
built on the RTL and lane before the revision; top-run-15 is a trial of the
revised top. The clean-clone CI result of each landed commit is in
runs/README.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame time | 15,000 cycles (plan 14,914) | 14,884 cycles | testbench `workload`, FRAME_CYCLES |
| Reference-read latency, address issue to window register | 4 cycles | 4 cycles | testbench `workload`, REF_READ_CYCLES |
| Coarse search and line refinement, `MAC_LANES` = 2 | within the frame pace | 8,316 to 8,715 cycles a frame (link run 8,715 against about 8,934 allowed) | testbench `workload` and `link`, SEARCH_CYCLES |
| Delay from a live frame's `sen_sof` to its aligned output | none (interface document) | first beat 24,846 cycles (216.0 us), last beat 33,038 cycles (287.3 us) | testbench `workload`, FIGURE first_beat_delay and last_beat_delay |
| Two lines 5.5 lines apart (design review DR-26) | final ty within 0.5 line | within 0.03 line (5.6 lines off before the revision) | case `line_pair` in the `flat_lines` run |
| Testbench runs | all pass | 12 of 12, every case included | `signoff --only bench`, both levels |
| Line and branch coverage | 90% | lane 99.8% and 99.5%, top 99.5% and 98.3% | `signoff --only coverage`, commit 4b29da6 |
| Mutants caught, all and control | 85% and 70% | lane 90.0% and 85.0%, top 93.3% and 90.0% | `signoff --only mutants`, commit 4b29da6 |
| Idle-to-full standard-cell power, four lanes and the top | 15% | 3.9% (16.4 mW idle, 418.3 mW full; every pin annotated) | `make power-ratio` from `signoff`'s windowed power runs on lane-eco-3 and top-run-13 |
| Lane cells at synthesis | limit 100,000 | 52,900 (`MAC_LANES` = 2) | Yosys, section 12 of the specification |
| Lane starting utilisation | 52% +/- 2% | 54.8% (open) | run lane-run-5, `make lane-check` |
| Lane logic-region density at placement | 65% | 69.4% (open) | run lane-run-5, `make lane-check` |
| Lane pins beside a supply pair's via stacks | none | 0 (221 on lane-eco-3) | `make lane-check` on lane-run-5 |
| Scan chain length | 1,200 flops | lane 8 chains of 1,142 and 1,143; top's own 1,111, 634 and 79 | lane-run-5 and top-run-15 stitch reports |
| Scan shift through every chain, routed netlists | all shift | lane-run-5 8 of 8; top-run-15 with lane-run-5, 38 of 38 (top-run-13 20 of 20 after the bench fix) | `make scan-shift` |
| Lane global-route overflow and router markers | none | 0 and 0 (221 and 11 on lane-eco-3) | run lane-run-5 |
| Lane clock gates at the clock pin (DR-4) | gates at the entry | five gates in a row beside the clk pin; branches 2.93 to 3.00 ns after balancing | run lane-run-5, tree stage |
| Lane setup, hold and recovery slack, routed | 0 ns | setup -2.60 ns (slow) on 288 endpoints, on the read path out of the channels; hold -0.054 ns on 2; recovery -0.55 ns from rst_n (open) | run lane-run-5, `signoff` |
| Lane sign-off checks, all but drc and the bench group | pass | 19 pass, among them routing and lvs (no short), equiv, gatesim (24 of 24) and ir (0.05%); open: slack, electrical (312 slew misses), clocks (port skew 1.39 ns), antenna (14 nets) | run lane-run-5, `signoff`, commit 8c06bb3 |
| Top global-route overflow at the crossing | none | 0 with a 426.4 um arm (6,571 at 275.2 um, 27 at 200 um with the old pins) | runs top-run-15, top-run-14, top-run-13 |
| Top router markers | none | 161 after five passes, beside two lanes' seam pins (2,924 in top-run-13) | run top-run-15 |
| Top setup slack after the tree | 0 ns | -5.33 ns on the sensor's copy of the core reset (open) | run top-run-15 |
| Die area and aspect | 15,093,200 um2, 1.0 to 1.2 | 15,091,266 um2, 1.117 (4,106.4 x 3,675.06 um) | flow/top/config.mk; top-run-15 |
| Clock insertion delay and skew through both levels | 5.1 ns and 0.7 ns | 4.84 ns and 1.34 ns (slow) on top-run-13 and lane-eco-3; the revised top's tree puts its sinks at 5.46 ns (open) | `make flat-timing`; top-run-14 tree report |
| Static IR drop, lane plus top | 3% per rail (lane 1%, top 2%) | VDD 1.08% (lane 0.07%, top 1.01%), VSS 0.34% | `make ir-sum` on `signoff` runs of lane-eco-3 and top-run-13 |

## Status

The design is not signed off. The RTL was revised after the freeze at
commit e1a5ea3 for the reasons listed in runs/README.rst: line refinement
over every line offset with two correlator engines, the reference write
path beside the port registers, a pipelined pivot test in the solver, eight
scan chains a lane and 38 scan ports, the seam split by seam, and the live
gate held open during a search. The bench, coverage and mutants pass again
at both levels, and the model agrees. signoff/pending lists every known miss
with its figure and cause.

The lane was placed again with its pins by data flow (runs/floorplan.rst,
sections 6 and 7, reviewed before the build in doc/design_review.rst,
section 4): the seam exchange at the south end of the east edge and the
other buses on the south edge, two tracks a pin and clear of the supply
pairs' via stacks, with the five clock gates fixed at the clock pin. Run
lane-run-5 routed it with no global-route overflow and no router marker,
against 221 and 11 on lane-eco-3, and its repair stage ran two rounds and
an antenna round. Its `signoff` run (all checks but drc and the bench
group, which ran on commit 4b29da6; commit 8c06bb3) passed 19 checks, among
them routing and lvs with no short, equiv against the RTL of record and
gatesim; slack, electrical, clocks and antenna are open on their pending
rows, and the figures are in runs/signoff.csv. Its eight chains shift in
the scan bench.

The top's arms were sized from the global route: 275.2 um for the
south-to-north arm left 6,571 overflows beside the crossing (top-run-14),
426.4 um left none (top-run-15), within the area goal. top-run-15's detailed
route ended with 161 markers beside two lanes' seam pins, against 2,924
along every lane's pin edge in top-run-13. It is a trial on the lane's
tree-stage views and has not been taken through repair or sign-off. The top
of record for sign-off stays top-run-13 (all checks but drc and levels in
runs/signoff.csv).

The main open items are:

- Lane utilisation 54.8% and logic-region density 69.4% against 52% +/- 2%
  and 65%: the revision added about 69,000 um2 at synthesis to the fixed
  outline (pending rows utilisation and logic_density).
- Lane setup -2.60 ns on the reference read path from the channels'
  capture registers to the window registers, whose long nets the repair
  stage reads as short; recovery -0.55 ns from rst_n; 312 slew misses on the
  same nets; port-register skew 1.39 ns (the write path's port registers);
  14 antenna nets; drc not run on lane-run-5 (runs/lane-run-5.rst).
- Top: the sensor's copy of the core reset misses its 8 ns crossing limit by
  5.33 ns after the tree (top-run-15); the top's sinks reach 5.46 ns, over
  the 5.1 ns insertion limit through both levels, because the lanes' gates at
  the clock pin add about 0.4 ns and the top's tree to the lanes' pins takes
  2.4 ns; 161 router markers; no repair stage has completed on a routed top
  (`make top-eco` mends hold and the scan ports, but its incremental route
  stops on untouched pins, DRT-1231).
- The north end of the south-to-north arm (about 900 um, scan nets only)
  and the east end of the west-to-east arm hold wires but little logic, so
  they count as plain channels over 30 um (design review RV-5). `make
  die-check` passes on top-run-15 (aspect 1.117, every channel between
  facing lanes holds rows and cells), but it does not measure stretches
  along an arm, so those stretches are not yet recorded.
- Top drc has never completed (the decks took 12 to 18 GB each); top lvs and
  antenna are open on top-run-13.
- The clock-gate rules of the specification, section 8.4, are not checked:
  the bench may not reach inside the design, and no assertion in the RTL
  stands in. The two mutants that hold an enable open (lane 18 and top 103
  in earlier draws) are therefore not caught by a check of the rules.
- The flat timing has not been run on the revised netlists. The scan bench
  was fixed (Verilator 5.046 mixed the entries of more than 16 queues), and
  every chain of lane-run-5 and top-run-15 shifts at its length, each at
  most 1,200 flops.
- `make handoff-lane` fails its own readback on lane-run-5: sign-off's
  slow SPEF leaves 162 loaded drivers of the final netlist unannotated,
  around the repair stage's antenna diodes, whose names the SPEF and the
  netlist do not share (it passed on lane-eco-3, which had no diodes).
  `make handoff-top` fails on top-run-13, whose netlist lacks the 38 scan
  ports that the committed constraints name.
- `signoff` can lose a bench start to a race between its own threads
  ("Text file busy"); `make ci` then runs that step once more and says so.

## Building and testing

Required tools: the `signoff` sign-off command, OpenROAD-flow-scripts with
the ihp-sg13g2 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog and KLayout, and Python 3 for the model. The test command, which
CI runs, is

    make ci

It runs lock, design, bench, coverage and mutants at both levels, places
the lane with its landing checks, and runs `signoff --early` on the placed
lane and on the top's synthesized netlist. Other targets:

| Target | Result |
|---|---|
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-route`, `lane-finish` | Lane stages, in build/lane |
| `make lane-abstract` | Lane LEF and Liberty, one corner a session |
| `make top-synth` ... `top-finish` | Top stages, in build/top |
| `make lane-eco`, `make top-eco` | Repair stage on each level's routed database (the top's does not yet complete) |
| `make lane-check` | Floorplan, pin plan and scan targets on the placed lane |
| `make x-check`, `scan-shift`, `power-ratio`, `flat-timing`, `die-check`, `ir-sum` | The project's own checks |
| `make handoff-lane`, `handoff-top` | Hand-off views of each level in build/handoff |
| `make signoff` | Both levels to GDS, `signoff` on each, and every own check |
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
