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

*The lane after the repair stage's detailed routing, run lane-eco-2
(1,840 x 1,620 um): the macro column with its three channels on the west,
the logic region on the east, the pins on the south edge near the
south-east corner, where the remaining router markers (white crosses)
lie.*

## Targets and results

The function figures come from `signoff` runs on commit e1a5ea3 (the RTL
freeze; the lane's mutants from d3a50d0, whose lane RTL is the same), the
top's mutants and both benches from commit 736119a and b630734, whose only
RTL change resets the clock enables to 1; the flow figures come from the
runs named, whose records are in runs/. CI (`make ci`) passed on a clean
clone of b630734 (5 passed, 0 failed); the later commit adds records, the
README and pending rows only.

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
| Lane clock insertion and spread, slow corner | 3.0 ns planned in the lane | 2.33 to 2.87 ns | run lane-cts-8 |
| Clock insertion delay and skew | 5.1 ns and 0.7 ns through both levels | not yet measured flat; top sinks 4.49 ns mean, lane pins 2.53 to 2.55 ns ahead of them | run top-run-10 |
| Lane routing | no marker | 18 router markers (267 before); the check finds 13 shorts at the pin edge (122 before) and 18,890 new minimum-area markers, 1,313 of them on clock nets | run lane-eco-2, `signoff --only routing` |
| Lane setup and hold slack, routed | 0 ns | -3.35 ns (slow), -0.06 ns (fast); -8.16 ns and -0.46 ns before the repair stage | run lane-eco-2, `signoff --only` timing checks |
| Lane clock latency and skew, routed | 0.5 ns port-register skew | 2.29 ns mean, 0.97 ns port skew | run lane-signoff-1 |
| Top routing | no marker | stopped after two passes (17,822 markers) | run top-run-10 |
| Idle-to-full standard-cell power | 15% | 14.7% (estimate) | synthesized lanes and a trial top netlist, typical corner |
| Scan chain length | 1,200 flops | 2,102 (open) | floorplan check, run lane-place-3 |
| Static IR drop, lane plus top | 3% per rail | lane 0.115% (fed at its pins); top not run | run lane-signoff-1 |

## Status

The design is not signed off. RTL freeze is declared at commit e1a5ea3:
from there an RTL change needs a reason from a report, a review or a
failing test. The lane and the top are placed within 5% of the period at
the slow corner, and the lane's gated branches are balanced to one
insertion delay (runs/lane-cts-7.rst). The lane is routed and streamed to GDS
(runs/lane-route-1.rst), and a repair stage on the routed database
(`make lane-eco`, runs/lane-eco-2.rst) took its setup miss from 8.16 to
3.35 ns, its hold miss from 0.46 to 0.06 ns and its net shorts from 122
to 13, but left 18,890 minimum-area markers over many nets, whose cause is
not yet found; its antennas are not yet repaired on the lane of record. The
gate-level bench failed from random starts because every clock gate was
closed during reset; the enables now reset to 1 (commit b630734, an RTL
change after freeze for that failing test), and the lane's gate-level
bench passes (24 of 25 items, the 25th being the pending row it made
obsolete). The top reached global routing on a spine widened for
the wiring to the lanes' pins, at -1.01 ns, and its detailed routing was
stopped for time (runs/top-route-1.rst), so the top has no GDS, no
sign-off run and no flat timing yet, and neither has the summed IR drop or
the power ratio on final netlists. The top's physical runs predate commit
b630734 and must be made again from its synthesis. signoff/pending lists every known miss with its figure. The main open
items are:

- The repair stage's routing left 18,890 minimum-area markers on Metal2
  to Metal4 over many nets (1,313 on clock nets), which the flow's
  routing did not.
- The lane's router ends with 18 markers after the repair stage; global
  routing still leaves 221 overflows among the pins on the south edge, and
  a wider pin span, which means placing the lane again, is the lasting fix.
- The lane of record keeps 304 nets over the antenna ratio. The repair
  stage's antenna round (635 diodes beside the gates, legalised with the
  fences) had not ended in time, so the lane was finished without it.
- Setup still misses by 3.35 ns on the write FIFO's read multiplexer,
  whose drivers the resizer could not buffer, with 287 slew misses.
- The top's antenna caveat (the lane's abstract has no antenna values) is
  not handled: diodes at every lane input and driven gate (4,159) kept the
  top's global routing from ending (run top-grt-11).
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
  return data left without reset, which no test shows yet. Of the 20 control mutants 19 are caught; the survivor, a bit
  of the frame control's held clock enable, keeps a lane's control clock
  gate open longer and has no test yet.
- The tree builder moves each lane clock gate to the middle of its sinks,
  so the gates do not stand at the clock entry as the clock plan draws
  them, and the trunk ahead of them toggles while the lane is idle.
- The lane's timing views are written from an SDC that sets a driving
  cell on the clock port, which adds that cell's delay to every arc. The
  sign-off's sdc check wants a driving cell on every input, the clock
  included, so the views need a constraint file of their own.
- The idle-to-full power ratio is an estimate on a trial top netlist and
  sits just under its limit. It must be measured on the final netlist.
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
