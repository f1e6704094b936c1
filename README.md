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

*The lane of run lane-run-8 after its repair stage (1,840 x 1,620 um): the
macro column with its three channels on the west, the logic region on the
east, the seam pins at the south end of the east edge and the other buses
on the south edge.*

![Routed top](doc/images/top_routed.png)

*The top of run top-run-23 after its repair rounds (4,106.4 x 3,675.06 um)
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
lane-run-8 (runs/lane-run-8.rst, from commit 33b9eaf's flow on lane-run-6's
tree stage) and the top of record is top-run-23 (runs/top-run-20.rst):
top-run-19 (runs/top-run-19.rst, commit 78a0398), built on lane-run-8's
final views, then two repair rounds with the repair stage of commit
8fa748c, top-run-20 on top-run-19's final database and top-run-23 on
top-run-20's. Their `signoff` runs left out the bench group (design,
bench, coverage, mutants), whose RTL has not changed since 4b29da6; the
lane's drc ran alone and passed; the top's has not run to an end
(runs/top-run-20.rst, section 5). Their figures are in runs/signoff.csv. The clean-clone CI
result of each landed commit is in runs/README.rst.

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
| Idle-to-full standard-cell power, four lanes and the top | 15% | 3.7%: 16.8 mW idle (685.3 to 1,170.0 us), 457.0 mW full (214.2 to 680.7 us); standard cells of a lane 0.18 and 105.9 mW, of the top 16.1 and 33.3 mW; every pin annotated | `make power-ratio` from `signoff`'s windowed power runs on lane-run-8 and top-run-19 (not run again on top-run-23) |
| Lane cells at synthesis | limit 100,000 | 75,423 in the synthesized netlist (`MAC_LANES` = 2) | `signoff` size, lane-run-8 |
| Lane starting utilisation | 52% +/- 2% | 54.6% (open) | run lane-run-6, whose placement lane-run-8 keeps, `make lane-check` |
| Lane logic-region density at placement | 65% | 71.1% (open) | run lane-run-6, whose placement lane-run-8 keeps, `make lane-check` |
| Scan chain length | 1,200 flops | lane 8 chains of 1,142 and 1,143; top's own 1,111, 634 and 79 | lane-run-6 and top-run-19 stitch reports |
| Scan shift through every chain, routed netlists | all shift | lane-run-8 8 of 8; top-run-23 with lane-run-8, 38 of 38 | `make scan-shift` |
| Lane global-route overflow and router markers | none | 0 and 0 (the flow's eighth pass and the repair stage's routes) | run lane-run-8 |
| Lane setup, hold and recovery slack, routed | 0 ns | setup -1.92 ns (slow) on 1,027 endpoints; hold -0.048 ns (slow), -0.028 ns (typical) and -0.032 ns (fast) on 6 to 9 endpoints; recovery met (open) | run lane-run-8, `signoff` |
| Lane sign-off checks, all but the bench group | pass | 22 pass, among them drc, routing, lvs, antenna, equiv, rtl, gatesim (24 of 24), power (61.2 mW) and ir (0.05%); open: slack, electrical (31 slew and 4 capacitance misses), clocks (port skew 0.78 ns) | run lane-run-8, `signoff` |
| Top global-route overflow | none | 0 | runs top-run-15 to top-run-23 |
| Top setup, hold and recovery slack, routed | 0 ns | setup -0.51 ns (slow) on 12 endpoints (TNS -1.37 ns; top-run-19 -0.71 ns on 94), on the bounded crossing from the register port's `cfg_clk` address into `clk`; hold +0.054 ns; recovery met (open) | run top-run-23, `signoff` |
| Top routing and lvs | no open or short | every net routed, no marker, open or short; lvs matches every net and pin (the lane's inside is not judged while the lane is open) | run top-run-23, `signoff` |
| Nets over the antenna ratio | none | lane 0; top 98 (open) | runs lane-run-8 and top-run-23, `signoff` antenna |
| Die area and aspect | 15,093,200 um2, 1.0 to 1.2 | 15,091,266 um2, 1.117 (4,106.4 x 3,675.06 um) | flow/top/config.mk; top-run-19 to top-run-23 |
| Clock insertion delay and skew through both levels | 5.1 ns and 0.7 ns | 5.62 ns and 1.27 ns (slow, open), 2.41 ns and 0.49 ns (fast), latest at a lane's port register | `make flat-timing` on top-run-23 and lane-run-8, sign-off's extractions |
| Flat setup and hold, functional mode | 0 ns | setup -1.92 ns (slow) and hold -0.048 ns (slow) and -0.032 ns (fast), the lane's own worst paths (open) | `make flat-timing` on top-run-23 and lane-run-8, sign-off's extractions |
| Static IR drop, lane plus top | 3% per rail (lane 1%, top 2%) | lane 0.05% (VDD) and 0.05% (VSS); top VDD 0.50%, VSS 0.10%; sums 0.55% and 0.15% (`make ir-sum`) | `signoff` ir on lane-run-8 and top-run-23 |
| Hand-off views read back | every view | every view of both levels: GDS, LEF with antenna values, netlist with diodes, Liberty and SPEF at three corners, SDC of both modes | `make handoff-lane` on lane-run-8, `make handoff-top` on top-run-23 |

## Status

The design is not signed off. The RTL was revised after the freeze at
commit e1a5ea3 for the reasons listed in runs/README.rst, and the bench,
coverage and mutants pass at both levels on it. signoff/pending lists every
known miss with its figure and cause.

The lane was routed again as lane-run-8 (runs/lane-run-8.rst) from
lane-run-6's tree stage. Global-route trials showed that Metal2, which kept
35% of its tracks for the global router, was too scarce between the seam
pins and the read path: freeing it there halved the nets that detour by
over 500 um. The reset's bound had counted the clock's insertion delay
against the reset tree, and is now the period plus the mean clock arrival;
the weak clock repair buffers are strengthened before the hold repair.
Against lane-run-6, setup went from -2.51 to -1.92 ns, hold from -0.85 to
-0.048 ns, recovery from -0.56 ns to met, slew misses from 112 to 31 and
port skew from 1.64 to 0.78 ns. Its `signoff` run passed 22 checks, drc
among them (the kit's main and extra decks, run alone).

The top was built again as top-run-18 on lane-run-6's final abstract and
then as top-run-19 on lane-run-8's (runs/top-run-18.rst and
runs/top-run-19.rst). Cutting the rows beside the lanes' north and south
edges took the static drop from 2.68% to 0.63% (0.51% in top-run-19); reading the final abstract
made the macros check pass; the repair stage now routes the whole top from
a fresh global route, repairs that route's antennas first and gives the
router ten passes, and every net was routed with no marker. Its `signoff`
run passed 19 checks, among them routing, parasitics, macros, clocks, ir,
equiv, rtl, gatesim and power; lvs matches every net and pin of the top.

Two repair rounds followed on the top's final databases
(runs/top-run-20.rst). The repair stage now reads its own extraction at
each corner's capacitance as sign-off does (1.12 times the nominal at the
slow corner, 0.88 at the fast), and on a final database it keeps the nets'
global route guides where they still reach the pins and gives the rest
those of a fresh global route. top-run-20 took setup from -0.71 to
-0.58 ns and top-run-23 to -0.51 ns on 12 endpoints (TNS -22.2 to
-1.37 ns), with recovery met, antenna nets from 128 to 98 and slew misses
from 76 to 24; its `signoff` run passed 19 checks, routing among them.

A repair round on the routed lane (runs/lane-run-10.rst) resized 250 cells
and took setup from -1.92 to -0.13 ns on sign-off's parasitics, but read
-2.37 ns once its 1,496 nets were routed again globally around the
finished routing; on their old guides the router did not converge in the
time. It is not adopted, and lane-run-8 stays the lane of record.

The main open items are:

- Lane: setup -1.92 ns on 1,027 endpoints, on select nets that chains of
  `sg13g2_buf_1` drive: the repair after global routing saw -0.05 ns on
  them, the routed lane reads 1.2 ns worse on the nominal extraction and
  1.9 ns worse on sign-off's maximum RC; a repair round on the routed lane
  fixed them before routing but not after (lane-run-10 to lane-run-14).
  Hold -0.048 ns on 6 to 9 endpoints. 31 slew and 4 capacitance misses.
  Port skew 0.78 ns.
  Utilisation 54.6% and logic density 71.1% (lane-run-6's placement).
- The repair stage upsizes the lane's output buffers to `sg13g2_buf_8`
  only within a repair round, which it no longer runs (in lane-run-6's
  trial six found no room at the pin edge), so the lane's outputs keep the
  drivers that the flow chose.
- Top: setup -0.51 ns on 12 endpoints, the worst on the bounded crossing
  from the register port's address (`cfg_clk`) into `clk`; 24 slew and 11
  capacitance misses at the slow corner; 98 antenna nets; the strict
  antenna deck (`make antenna-strict`) found 1,954 markers on top-run-19,
  1,902 of them inside lane 2's outline, cause not found, and was not run
  on top-run-23; top drc has not run to an end: alone on top-run-23 its
  first deck had run 43 minutes at 22 GB when it was stopped for the
  landing, and on top-run-22 the kernel stopped a deck for memory beside a
  repair run (runs/top-run-20.rst).
- The lane has no whole passing run, so the top's `levels` fails and its
  lvs cannot judge inside the lanes.
- The clock's insertion delay through both levels is 5.62 ns and its skew
  1.27 ns at the slow corner on sign-off's extractions (limits 5.1 and
  0.7 ns), latest at a lane port register that the lane's own port skew
  check also finds late. Flat setup and hold are the lane's own worst
  paths, -1.92 and -0.048 ns.
- The north end of the south-to-north arm and the east end of the
  west-to-east arm are plain channels over 30 um (design review RV-5), not
  yet measured as stretches.
- The clock-gate rules of the specification, section 8.4, are not checked
  (design review DR-27): assertions of them in the top's RTL passed every
  bench run but were not adopted, since the mutant check reads the RTL
  without assertions and Yosys then maps the top differently.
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
