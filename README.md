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

*The lane of record after the repair stage's second round, run lane-eco-3
(1,840 x 1,620 um): the macro column with its three channels on the west,
the logic region on the east, the pins on the south edge near the
south-east corner, where the 7 remaining net shorts lie.*

![Routed top](doc/images/top_routed.png)

*The top of run top-run-12 (3,880 x 3,740 um) with its four lanes, the
500 um west-to-east arm and the 200 um south-to-north arm; the top's
logic and the wiring to the lanes' pins fill the crossing, where its
global route overflows and its 5,988 router markers lie.*

## Targets and results

The function figures come from `signoff` runs on commit e1a5ea3 (the RTL
freeze; the lane's mutants from d3a50d0, whose lane RTL is the same), the
top's mutants and both benches from commit 736119a and b630734, whose only
RTL change resets the clock enables to 1; the lane's whole sign-off run
(run lane-eco-3) is on commit 14b8741 with the same RTL; the flow figures
come from the runs named, whose records are in runs/. The clean-clone CI
result of each landed commit is in runs/README.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame time | 15,000 cycles (plan 14,914) | 14,866 cycles | testbench `workload`, FRAME_CYCLES |
| Reference-read latency | 4 cycles | 4 cycles | testbench `workload`, REF_READ_CYCLES |
| Coarse search, `MAC_LANES` = 1 | within the frame | 8,349 cycles | testbench `workload`, SEARCH_CYCLES |
| Testbench runs | all pass | 12 of 12 | `signoff --only bench`, both levels |
| Line and branch coverage | 90% | lane 99.8% and 99.2%, top 99.5% and 98.3% | `signoff --only coverage` in CI on commit b630734 |
| Mutants caught, all and control | 85% and 70% | lane 86.7% and 85%, top 86.7% and 95% | `signoff --only mutants` in CI on commit b630734 |
| Lane cells at synthesis | plan 18,000, limit 54,000 | 49,710 | Yosys, section 12 of the specification |
| Top cells | plan 13,000, limit 39,000 at synthesis | 20,901 at synthesis, 29,149 entering placement | Yosys; run top-place-1 |
| Lane starting utilisation | 52% | 51.4% at 1,840 x 1,620 um | run lane-place-3 |
| Die aspect | 1.0 to 1.2 | 1.04 (3,880 x 3,740 um) | runs/floorplan.rst |
| Lane setup slack, placed, slow corner | -0.43 ns at placement | -0.32 ns | run lane-place-4 |
| Lane logic-region density at placement | 65% | 57.8% | run lane-place-4, `make lane-check` |
| Top setup slack, placed, slow corner | -0.43 ns at placement | -0.11 ns | run top-place-10 (500 and 200 um arms) |
| Top setup and hold slack, routed | 0 ns | setup -0.73 ns at the slow corner on 120 endpoints; hold and recovery pass | run top-run-12, `signoff --only` timing with functional case analysis |
| Lane clock insertion and spread, slow corner | 3.0 ns planned in the lane | 2.33 to 2.87 ns | run lane-cts-8 |
| Clock insertion delay and skew | 5.1 ns and 0.7 ns through both levels | 4.88 ns and 1.35 ns (slow), 2.73 ns and 1.04 ns (fast), flat over all clk sinks | `make flat-timing` on top-run-12 and lane-eco-3 |
| Flat setup and hold, functional mode | 0 ns | setup -2.45 ns (slow), hold +0.025 ns (slow) and +0.004 ns (fast), on the flow's nominal parasitics | `make flat-timing`, same runs |
| Plain channels between lanes, die aspect | 30 um, 1.0 to 1.2 | 0.32 to 3.20 um, 1.037 | `make die-check` on top-run-12 |
| Lane routing | no marker | 11 router markers; the check finds 7 shorts at the pin edge (122 in lane-route-4) and no minimum-area marker | run lane-eco-3, whole `signoff run` |
| Lane setup and hold slack, routed | 0 ns | setup -3.41 ns at the slow corner on 126 endpoints (TNS -31.1 ns); hold and recovery pass | run lane-eco-3, whole `signoff run` |
| Lane clock latency and skew, routed | 0.5 ns port-register skew | 2.29 ns mean, 0.98 ns port skew | run lane-eco-3 |
| Top routing | no marker | five detailed-routing passes after 692 global-route overflows at the crossing | run top-run-12 |
| Idle-to-full standard-cell power | 15% | 5.1% (361.3 mW full, 18.6 mW idle) | `scripts/power_ratio.sh` on the lane netlist of run lane-eco-2 and the top's synthesized netlist of top-run-12, typical corner; not yet on the top's final netlist |
| Scan chain length | 1,200 flops | 2,102 (open) | floorplan check, run lane-place-3 |
| Static IR drop, lane plus top | 3% per rail | lane 0.07% (VDD) and 0.12% (VSS) fed at its pins; top not run | run lane-eco-3 |

## Status

The design is not signed off. RTL freeze is declared at commit e1a5ea3:
from there an RTL change needs a reason from a report, a review or a
failing test (the one since, commit b630734, resets the clock enables to 1
for a failing gate-level test). signoff/pending lists every known miss with
its figure and cause.

The lane is routed, repaired in two rounds on its routed database
(`make lane-eco`, runs/lane-eco-2.rst and runs/lane-eco-3.rst) and
streamed to GDS, and a whole `signoff run` of it is recorded in
runs/lane-eco-3.rst. Passing there: lock, design, bench, coverage,
mutants, equiv, rtl, structure, crossings, placement, grid, macros,
corners, parasitics, sdc, constrained, exceptions, gatesim, power, ir and
drc. Open: size, slack (setup only), electrical, clocks, routing, lvs and
antenna. The run failed its record check, since the figures had not yet
been recorded in runs/signoff.csv; the recording run is described there. The 18,890 minimum-area markers of lane-eco-2 came from
extract_parasitics, which removes the router's patches from the database
it runs on; the stage now extracts in a session of its own.

The top was built again from synthesis on the RTL of b630734 with the
routed lane's views (run top-run-12, runs/top-run-12.rst), routed and
streamed to GDS with its four lanes. Its global route leaves 692 overflows,
all at the spine's crossing, and its detailed router stops after its fifth
end iteration with 5,988 markers, so its routing is far from clean (2,204
net shorts at sign-off). A whole `signoff run` of the top was started at
the landing; the checks that had ended are in its record (20 pass; drc and
lvs had not ended). With scan_en and test_mode held at 0 in functional
mode (constraints/top_func_mode.sdc, added after that run's first timing)
and its own crossings listed, the top misses setup by 0.73 ns on 120
endpoints and passes hold and crossings. Flat timing through both levels,
the die check and the power ratio on the final netlists are in the
record. The summed IR drop is not yet measured. The main open items are:

- Lane setup misses by 3.41 ns on 126 endpoints, on the write FIFO's read
  multiplexer, whose select nets cross channels A and B; the resizer could
  not buffer some of its drivers (RSZ-0075), and the second round's
  upsized cells in full fences had to take their old masters back.
- The lane keeps 7 net shorts and 3 LVS shorts among the pins on the south
  edge, where global routing leaves 221 overflows; a wider pin span, which
  means placing the lane again, is the lasting fix.
- The lane keeps 303 nets over the antenna ratio: the repair stage's
  antenna round was stopped for time. `scripts/antenna_strict.sh`, the
  kit's deck counting a diode only on a gate's own net, finds 2,781 markers
  in the lane of run lane-eco-2.
- The four scan_out ports share their last flop's net with its functional
  loads. The repair stage can put a buffer between (`ECO_PORT_BUFFER`),
  but the router then stopped on the corner's port nets (DRT-0206), and
  it did so on clk without the buffers as well, so they are left out.
- Lane port-register skew is 0.98 ns against 0.5 ns: the write FIFO's
  entries are clocked 1 ns after the lane's mean.
- The top's routing is far from clean: 692 global-route overflows and
  5,988 router markers at the spine's crossing, 2,204 net shorts, 636 nets
  over the antenna ratio, 505 slew misses and a 2.73% VDD drop at the top
  (each a pending row).
- The top's antenna caveat (the lane's abstract has no antenna values) is
  not handled: diodes at every lane input and driven gate (4,159) kept the
  top's global routing from ending (run top-grt-11).
- Flat through both levels, the clk sinks' skew is 1.35 ns (slow) and
  1.04 ns (fast) against 0.7 ns, mostly the lanes' write FIFO entries.
- Each lane chain holds about 2,140 flops and each of the top's two clk
  chains about 2,260, against 1,200, because the lane keeps its four chains
  and the top has 20 scan ports.
- A coarse offset is refined in columns only (design review DR-13). One
  thin horizontal line two lines off is pulled in to within 1/64 line by
  the alignment passes (case line_offset), but in a trial two lines 5.5
  lines apart locked on the wrong pair and ended 5.61 lines off.
- Of the top's 30 drawn mutants, 26 are caught in CI on commit b630734,
  one is proved equivalent and one (a lane clock gate's test enable) is
  set aside by signoff. Four survive: the score engine index, constant
  with one engine; two that change only which bank slots a lane uses for
  its neighbour reads (the interpolator's line-end column and its
  neighbour-request decision), which no output shows; and the seam's
  return data left without reset, which no test shows yet. Of the 20
  control mutants 19 are caught; the survivor, a bit of the frame
  control's held clock enable, keeps a lane's control clock gate open
  longer and has no test yet. The lane's run lists survivors 27, 96, 103
  and 106 among others, within its bars.
- The tree builder moves each lane clock gate to the middle of its sinks,
  so the gates do not stand at the clock entry as the clock plan draws
  them, and the trunk ahead of them toggles while the lane is idle.
- The idle-to-full power ratio (5.1%) is measured on the routed lane's
  netlist with the top's synthesized netlist, not yet on the top's final
  one.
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
| `make lane-check` | Floorplan and scan targets on the placed lane |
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
