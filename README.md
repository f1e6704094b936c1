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

*The lane of run lane-run-18 after its repair rounds (1,840 x 1,620 um): the
macro column with its three channels on the west, the logic region on the
east, the seam pins at the south end of the east edge and the other buses
on the south edge.*

![Routed top](doc/images/top_routed.png)

*The top of run top-run-27 after its repair rounds (4,106.4 x 3,675.06 um)
with its four lanes, the 434.7 um west-to-east arm and the 426.4 um
south-to-north arm. The north end of the south-to-north arm and the east
end of the west-to-east arm hold wires but little logic.*

## Targets and results

The function figures come from `signoff` runs on commit 4b29da6, the RTL
as revised after the first full pass (reasons in the freeze note of
runs/README.rst); the RTL has not changed since, and the benches' figures
are the same on every later commit. The flow figures come from the runs
named, whose records are in runs/, made from the working trees of the
commits that followed 3f4fd48 and landed with them. The lane of record is
lane-run-18 (runs/lane-run-15.rst): lane-run-8 (runs/lane-run-8.rst, from
commit 33b9eaf's flow on lane-run-6's tree stage) with two repair rounds on
the routed lane, lane-run-17 on sign-off's parasitics and lane-run-18 on
the repair stage's own extraction, by the stage of commit 7b95d2b. The top
of record is top-run-27 (runs/top-run-24.rst): top-run-19 (commit
78a0398), then repair rounds on each final database, top-run-20 and
top-run-23 (runs/top-run-20.rst, on lane-run-8's views) and top-run-24 to
top-run-26 (on lane-run-18's views), and top-run-27, a round that only
routed three open nets again. Their `signoff` runs left out the
bench group (design, bench, coverage, mutants), whose RTL has not changed
since 4b29da6, and drc, which ran apart: lane-run-18's passed, and the
top's ran to an end for the first time on top-run-23
(runs/top-run-24.rst, section 3). Their figures are in runs/signoff.csv.
The clean-clone CI result of each landed commit is in runs/README.rst.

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
| Idle-to-full standard-cell power, four lanes and the top | 15% | 3.7%: 16.8 mW idle (685.3 to 1,170.0 us), 457.0 mW full (214.2 to 680.7 us); standard cells of a lane 0.18 and 105.9 mW, of the top 16.1 and 33.3 mW; every pin annotated | `make power-ratio` from `signoff`'s windowed power runs on lane-run-8 and top-run-19 (not run again on later runs) |
| Lane cells at synthesis | limit 100,000 | 75,423 in the synthesized netlist (`MAC_LANES` = 2) | `signoff` size, lane-run-8 |
| Lane starting utilisation | 52% +/- 2% | 54.6% (open) | run lane-run-6, whose placement lane-run-8 keeps, `make lane-check` |
| Lane logic-region density at placement | 65% | 71.1% (open) | run lane-run-6, whose placement lane-run-8 keeps, `make lane-check` |
| Scan chain length | 1,200 flops | lane 8 chains of 1,142 and 1,143; top's own 1,111, 634 and 79 | lane-run-6 and top-run-19 stitch reports |
| Scan shift through every chain, routed netlists | all shift | lane-run-18 8 of 8; top-run-27 with lane-run-18, 38 of 38 | `make scan-shift` |
| Lane global-route overflow and router markers | none | 0 and 0 (the flow's eighth pass and every repair round's route) | runs lane-run-8 to lane-run-18 |
| Lane setup, hold and recovery slack, routed | 0 ns | setup -0.248 ns (slow) on 4 endpoints (TNS -0.47 ns; lane-run-8 -1.92 ns on 1,027); hold and recovery met at every corner (open) | run lane-run-18, `signoff` |
| Lane sign-off checks, all but the bench group | pass | 21 pass, among them routing, lvs, antenna, equiv, rtl, gatesim (24 of 24), power and ir (0.06%); open: slack, electrical (16 slew and 1 capacitance misses), clocks (port skew 0.79 ns); drc passed on its own (3,368 s) | run lane-run-18, `signoff` |
| Top global-route overflow | none | 0 | runs top-run-15 to top-run-23 |
| Top setup, hold and recovery slack, routed | 0 ns | met at every corner in both modes (top-run-23: setup -0.51 ns on 12 endpoints; top-run-19: -0.71 ns on 94) | run top-run-27 on lane-run-18's views, `signoff` |
| Top routing and lvs | no open or short | every net routed, no marker, open or short (top-run-24 to top-run-26 left 8, 6 and 3 nets open); lvs matches every net and pin of the top (the lane's inside is not judged while the lane is open) | run top-run-27, `signoff` |
| Nets over the antenna ratio | none | lane 0; top 15 (open; top-run-23 98) | runs lane-run-18 and top-run-27, `signoff` antenna |
| Die area and aspect | 15,093,200 um2, 1.0 to 1.2 | 15,091,266 um2, 1.117 (4,106.4 x 3,675.06 um) | flow/top/config.mk; top-run-19 to top-run-23 |
| Clock insertion delay and skew through both levels | 5.1 ns and 0.7 ns | 5.63 ns and 1.27 ns (slow, open), 2.41 ns and 0.49 ns (fast), latest at a lane's port register | `make flat-timing` on top-run-27 and lane-run-18, sign-off's extractions |
| Flat setup and hold, functional mode | 0 ns | setup -0.548 ns (slow) from `u_seam23/left_ret_valid` into `u_lane2/u_control/ret_data[12]` through a hold buffer at the lane's input, which the top read as met on the lane's views (open); hold +0.140 ns (slow) and +0.051 ns (fast) | `make flat-timing` on top-run-27 and lane-run-18, sign-off's extractions |
| Static IR drop, lane plus top | 3% per rail (lane 1%, top 2%) | lane 0.056% (VDD) and 0.050% (VSS); top VDD 0.492%, VSS 0.103%; sums 0.549% and 0.153% (`make ir-sum`) | `signoff` ir on lane-run-18 and top-run-27 |
| Hand-off views read back | every view | every view of both levels: GDS, LEF with antenna values, netlist with diodes, Liberty and SPEF at three corners, SDC of both modes (on top-run-26 the top's readback stopped on its 3 open nets) | `make handoff-lane` on lane-run-18, `make handoff-top` on top-run-27 |

## Status

The design is not signed off. The RTL was revised after the freeze at
commit e1a5ea3 for the reasons listed in runs/README.rst, and the bench,
coverage and mutants pass at both levels on it. signoff/pending lists every
known miss with its figure and cause.

The lane of record is lane-run-18 (runs/lane-run-15.rst). The repair
stage's retry after a failed legalisation had started from where the
failed try left the cells, which moved output port buffers up to 420 um
from their pins (design review DR-34). With that fixed, a repair round on
sign-off's parasitics took lane-run-8 from -1.92 ns on 1,027 endpoints to
-0.50 ns (lane-run-17), and a second on the stage's own extraction to
-0.25 ns on four endpoints (lane-run-18), with hold met at every corner.
Each round routed its nets on their kept guides in minutes with no marker.
`make cap-calibrate` showed that the flow's estimates read the lane's long
nets at 0.71 to 0.80 times sign-off's capacitance, and the tree and
global-route stages now scale them per corner (DR-35): from lane-run-8's
tree stage the routed lane then read -0.21 ns before any repair round
(lane-run-16, not judged by sign-off). Two further rounds stopped on a
segmentation fault of OpenROAD in the global router's callback during
resizing, so the committed configuration runs no repair round.

The top of record is top-run-27 (runs/top-run-24.rst), three repair
rounds on top-run-23 with lane-run-18's views and a fourth that only
routed again: setup, hold and recovery are met at every corner, every net
is routed with no marker, open or short, and antenna nets fell from 98 to
15. Each repair round's kept-guide route had left a few nets open with no
router marker, each with a pin that its wires did not reach (8, 6 and 3);
each set closed when routed again on fresh guides (DR-37), and the last
round, with no edit of its own (`ECO_REPAIR_STEPS=route`), left none. The top's drc ran to an end
for the first time, on top-run-23: the kit's main rules found only
off-grid Metal1 pin vertices of the kit's own SRAM layout, which sign-off
checks flat inside the lane at the top (DR-36); `make offgrid-check`
stands in for that rule.

The main open items are:

- Lane: setup -0.248 ns on four endpoints (the write queue's read
  multiplexer through `sg13g2_buf_1` fanout buffers, and the scan enable of
  one clock gate). 16 slew misses on the read path's select nets and one
  SRAM output 1.7 fF over its 64 fF limit. Port skew 0.79 ns. Utilisation
  54.6% and logic density 71.1% (lane-run-6's placement).
- Top: 15 antenna nets; 22 slew and 7 capacitance misses at the slow
  corner; one clock pin at 151 ps against 150 ps at the typical corner.
  Its drc has run only on top-run-23 (2 h 25 min alone); a run on
  top-run-24 was stopped by the kernel for memory, and none ran on later
  tops.
- The strict antenna deck (`make antenna-strict`) found 1,954 markers on
  top-run-19, 1,902 of them inside lane 2's outline, cause not found, and
  was not run again.
- The lane has no whole passing run, so the top's `levels` fails and its
  lvs cannot judge inside the lanes.
- Through both levels the clock's insertion delay is 5.63 ns and its skew
  1.27 ns at the slow corner (limits 5.1 and 0.7 ns), latest at a lane
  port register that the lane's own port skew check also finds late. Flat
  setup is -0.548 ns on the seam return into lane 2, through a hold buffer
  at the lane's input, where the top read the lane's views as met.
- The far ends of the arms hold no logic over 498.96 um (north end of the
  south-to-north arm) and 204.48 um (east end of the west-to-east arm),
  against 30 um for a plain channel (`make die-check`, design review
  RV-5).
- The clock-gate rules of the specification, section 8.4, are not checked
  (design review DR-27): assertions of them in the top's RTL passed every
  bench run but were not adopted, since the mutant check reads the RTL
  without assertions and Yosys then maps the top differently.
- The idle-to-full power ratio (3.7%) is from lane-run-8 and top-run-19
  and was not measured again.
- Release 1.0 is not made: no clean-checkout `make signoff` has run, and
  closure has not ended.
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
| `make lane-eco`, `make top-eco` | Repair stage on each level's routed database |
| `make lane-check` | Floorplan, pin plan and scan targets on the placed lane |
| `make x-check`, `scan-shift`, `power-ratio`, `flat-timing`, `die-check`, `ir-sum`, `offgrid-check` | The project's own checks |
| `make cap-calibrate` | Extracted against estimated wire capacitance of a routed lane (the factors of flow/scripts/rc_scale.tcl) |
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
