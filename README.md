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

*The top of run top-run-13 (3,880 x 3,890 um) with its four lanes, the
650 um west-to-east arm and the 200 um south-to-north arm; the top's logic
and the wiring to the lanes' pins fill the crossing. Its 2,924 router
markers lie along the lanes' pin edges.*

## Targets and results

The function figures come from `signoff` runs on commit e1a5ea3 (the RTL
freeze; the lane's mutants from d3a50d0, whose lane RTL is the same), the
top's mutants and both benches from commit 736119a and b630734, whose only
RTL change resets the clock enables to 1. The lane's whole sign-off run
(lane-eco-3) is on commit 14b8741 and the top's (top-run-13, all checks
but drc and levels) on commit af21549, both with that RTL; the flow figures
come from the runs named, whose records are in runs/. The clean-clone CI result of
each landed commit is in runs/README.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame time | 15,000 cycles (plan 14,914) | 14,866 cycles | testbench `workload`, FRAME_CYCLES |
| Reference-read latency | 4 cycles | 4 cycles | testbench `workload`, REF_READ_CYCLES |
| Coarse search, `MAC_LANES` = 1 | within the frame | 8,351 cycles | testbench `workload`, SEARCH_CYCLES |
| Testbench runs | all pass | 12 of 12 | `signoff --only bench`, both levels |
| Line and branch coverage | 90% | lane 99.8% and 99.2%, top 99.5% and 98.3% | `signoff --only coverage` in CI on commit b630734 |
| Mutants caught, all and control | 85% and 70% | lane 90% and 85%, top 90% and 95% | `signoff --only mutants` on commit 736d251 |
| Lane cells at synthesis | plan 18,000, limit 54,000 | 49,710 | Yosys, section 12 of the specification |
| Top cells | plan 13,000, limit 39,000 at synthesis | 20,901 at synthesis, 29,149 entering placement | Yosys; run top-place-1 |
| Lane starting utilisation | 52% | 51.4% at 1,840 x 1,620 um | run lane-place-3 |
| Die aspect | 1.0 to 1.2 | 1.003 (3,880 x 3,890 um) | `make die-check` on top-run-13 |
| Plain channels between lanes | 30 um | 0.32 to 2.00 um | `make die-check` on top-run-13 |
| Lane setup slack, placed, slow corner | -0.43 ns at placement | -0.32 ns | run lane-place-4 |
| Lane logic-region density at placement | 65% | 57.8% | run lane-place-4, `make lane-check` |
| Top setup slack, placed, slow corner | -0.43 ns at placement | -0.11 ns | run top-place-10 (500 and 200 um arms) |
| Top setup and hold slack, routed | 0 ns | setup -1.66 ns (slow) on 166 endpoints, hold -0.005 ns (fast) on one | run top-run-13, `signoff` |
| Top global-route overflow at the crossing (DR-6) | none | 27 (692 with a 500 um arm) | runs top-run-13 and top-run-12 |
| Top routing | no marker | 2,924 router markers, 970 net shorts, along the lanes' pin edges | run top-run-13, `signoff` |
| Lane clock insertion and spread, slow corner | 3.0 ns planned in the lane | 2.33 to 2.87 ns | run lane-cts-8 |
| Clock insertion delay and skew | 5.1 ns and 0.7 ns through both levels | 4.84 ns and 1.34 ns (slow), 2.70 ns and 1.04 ns (fast), flat over all clk sinks | `make flat-timing` on top-run-13 and lane-eco-3 |
| Flat setup and hold, functional mode | 0 ns | setup -2.45 ns (slow), hold +0.013 ns (slow) and +0.001 ns (fast), on the flow's nominal parasitics | `make flat-timing`, same runs |
| Lane routing | no marker | 11 router markers; the check finds 7 shorts at the pin edge | run lane-eco-3, `signoff` |
| Lane setup and hold slack, routed | 0 ns | setup -3.41 ns at the slow corner on 126 endpoints (TNS -31.1 ns); hold and recovery pass | run lane-eco-3, `signoff` |
| Lane clock latency and skew, routed | 0.5 ns port-register skew | 2.29 ns mean, 0.98 ns port skew | run lane-eco-3 |
| Idle-to-full standard-cell power | 15% | not measured: the simulation dump leaves the top netlist's own nets out | `scripts/power_ratio.sh`, signoff/pending idle_power_ratio |
| Scan chain length | 1,200 flops | lane chains 2,141 to 2,143, top clk chains 2,255 and 2,256 (open) | `make scan-shift` on lane-eco-3 and top-run-13 |
| Scan shift through every chain, routed netlists | all shift | lane 4 of 4; top 0 of 20 (open, cause not found) | `make scan-shift` on lane-eco-3 and top-run-13 |
| Static IR drop, lane plus top | 3% per rail (lane 2%, top 1%) | VDD 1.08% (lane 0.07%, top 1.01%), VSS 0.34% (lane 0.12%, top 0.22%) | `make ir-sum` on `signoff` runs of lane-eco-3 and top-run-13 |

## Status

The design is not signed off. RTL freeze is declared at commit e1a5ea3:
from there an RTL change needs a reason from a report, a review or a
failing test (the one since, commit b630734, resets the clock enables to 1
for a failing gate-level test). signoff/pending lists every known miss with
its figure and cause.

Both levels are routed and streamed to GDS. The lane of record is
lane-eco-3: routed, repaired in two rounds on its routed database
(`make lane-eco`, runs/lane-eco-2.rst and runs/lane-eco-3.rst), and judged
by a whole `signoff run` (SIGNOFF OPEN: 21 pass, every miss on its
pending row; commit cb1e3df) whose figures are in runs/signoff.csv. The top of
record is top-run-13 (runs/top-run-13.rst), built from synthesis with the
lane's views and a 650 um west-to-east arm, which took the crossing's
global-route overflow from 692 to 27 and the router's markers from 5,988
to 2,924. Its sign-off ran every check but drc and levels (recorded in
runs/signoff.csv). Passing at the top: lock, design, size, bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, placement, grid,
macros, corners, parasitics, power, sdc, constrained and exceptions. Open:
slack, electrical, clocks, routing, antenna, lvs and ir (VDD 1.01% against
1%). The top's drc decks did not end in top-run-12's whole run, where the
kernel stopped three of them for memory, and were not run on top-run-13.

The main open items are:

- Lane setup misses by 3.41 ns on 126 endpoints, on the write FIFO's read
  multiplexer, whose nets cross from channel B to channel A over the macro
  column. An optional repair step that buffers such nets at the channel
  mouths (`ECO_FENCE_BUFFER`, run lane-eco-4) took the stage's own setup
  figure from -2.45 to -1.47 ns, but its hold read -0.29 ns and its
  antenna round's route kept 120 markers, so it is off.
- The top misses setup by 1.66 ns in the solver's pivot path and hold by
  5 ps on one scan data pin; it has no repair stage on its routed database.
- Both levels' routing ends at the lanes' pin edges: 7 net shorts in the
  lane, 970 at the top, and 163 LVS shorts at the top. Each lane's 919
  pins stand at the smallest pitch near its corner; a wider pin span, which
  means placing the lane again, is the lasting fix.
- Antennas: 303 nets in the lane (lane-eco-4's round took them to 17) and
  790 at the top, whose diodes the flow could not legalise. The top's
  antenna caveat (the lane's abstract has no antenna values) is not
  handled: diodes at every lane input and driven gate (4,159) kept the
  top's global routing from ending (run top-grt-11).
- The idle-to-full power ratio is not measured: the project's check now
  requires every pin's activity from the dump, and Verilator 5.046 leaves
  the top netlist's own nets out of it. The 5.1% recorded before, whose
  top cells took default activity, is withdrawn.
- Flat through both levels, the clk sinks' skew is 1.34 ns (slow) and
  1.04 ns (fast) against 0.7 ns, mostly the lanes' write FIFO entries, and
  lane port-register skew is 0.98 ns against 0.5 ns.
- The four lane scan_out ports and four top scan ports meet logic with no
  buffer between. Each lane chain holds about 2,140 flops and each of the
  top's two clk chains about 2,260, against 1,200, because the lane keeps
  its four chains and the top has 20 scan ports. The lane's four chains
  shift on the routed lane, but none of the routed top's 20 chains does in
  the project's scan bench, the 79-flop cfg_clk chain included; a 50 ps
  clock-to-output delay on the cell models changed nothing, and the cause
  is not found.
- A coarse offset is refined in columns only (design review DR-13). One
  thin horizontal line two lines off is pulled in to within 1/64 line by
  the alignment passes (case line_offset), but in a trial two lines 5.5
  lines apart locked on the wrong pair and ended 5.61 lines off.
- Mutants: the lane's gradient sum mutant is now caught by the case faint,
  which runs in an extra bench; extra benches do not count at a release.
  Of the survivors, the lane's 1, 18, 27, 96, 103 and 106 and the top's
  0, 11, 13, 16 and 103 were each read against the RTL, and no output or
  register read shows them: two registers without reset that reload from
  cleared registers every clock, two clock enables held open (power only),
  values read only after they are reloaded, and extra neighbour reads that
  change no result. The testbench does not check clock enables.
- The tree builder moves each lane clock gate to the middle of its sinks,
  so the gates do not stand at the clock entry as the clock plan draws
  them, and the trunk ahead of them toggles while the lane is idle.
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
