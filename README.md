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

![Placed lane](doc/images/lane_placed.png)

*The lane after detailed placement, run lane-place-3 (1,840 x 1,620 um):
the macro column with its three channels on the west, the logic region on
the east.*

## Targets and results

The function figures come from `signoff` runs on commit e12bbd0 (the RTL
freeze); the flow figures come from the runs named, whose records are in
runs/. CI (`make ci`) last passed on a clean clone of 9fc7275, before the
changes of this pass.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame time | 15,000 cycles (plan 14,914) | 14,863 cycles | testbench `workload`, FRAME_CYCLES |
| Reference-read latency | 4 cycles | 4 cycles | testbench `workload`, REF_READ_CYCLES |
| Coarse search, `MAC_LANES` = 1 | within the frame | 8,349 cycles | testbench `workload`, SEARCH_CYCLES |
| Testbench runs | all pass | 12 of 12 | `signoff --only bench`, both levels |
| Line and branch coverage | 90% | lane 99.8% and 99.2%, top 99.3% and 98.1% | `signoff --only coverage` |
| Mutants caught, all and control | 85% and 70% | lane 86.7% and 85%, top 90% and 85% | `signoff --only mutants` |
| Lane cells at synthesis | plan 18,000, limit 54,000 | 49,710 | Yosys, section 12 of the specification |
| Top cells | plan 13,000, limit 39,000 at synthesis | 20,901 at synthesis, 29,149 entering placement | Yosys; run top-place-1 |
| Lane starting utilisation | 52% | 51.4% at 1,840 x 1,620 um | run lane-place-3 |
| Lane logic-region density at placement | 65% | 57.7% | run lane-place-3 |
| Die aspect | 1.0 to 1.2 | 1.04 (3,880 x 3,740 um) | runs/floorplan.rst |
| Lane setup slack, placed, slow corner | -0.43 ns at placement | -0.32 ns | run lane-place-4 |
| Top setup slack, placed, slow corner | -0.43 ns at placement | -0.35 ns (300 um arm), -0.26 ns (500 um arm) | runs top-place-8, top-place-9 |
| Lane clock insertion and spread, slow corner | 3.0 ns planned in the lane | 2.33 to 2.87 ns | run lane-cts-8 |
| Clock insertion delay and skew | 5.1 ns and 0.7 ns through both levels | not yet measured flat | |
| Idle-to-full standard-cell power | 15% | 14.7% (estimate) | synthesized lanes and a trial top netlist, typical corner |
| Scan chain length | 1,200 flops | 2,102 (open) | floorplan check, run lane-place-3 |
| Static IR drop, lane plus top | 3% per rail | not run | |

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
| `make x-check`, `scan-shift`, `power-ratio`, `flat-timing` | The project's own checks |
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
