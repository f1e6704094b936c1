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

*The lane of run lane-run-6 after its repair stage (1,840 x 1,620 um): the
macro column with its three channels on the west, the logic region on the
east, the seam pins at the south end of the east edge and the other buses
on the south edge.*

![Routed top](doc/images/top_routed.png)

*The top of run top-run-17 after its repair stage (4,106.4 x 3,675.06 um)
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
lane-run-6 (runs/lane-run-6.rst) and the top of record is top-run-17
(runs/top-run-17.rst), built on lane-run-6. Their `signoff` runs left out
drc and the bench group (design, bench, coverage, mutants), and their
figures are in the run records, not in runs/signoff.csv. The clean-clone CI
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
| Idle-to-full standard-cell power, four lanes and the top | 15% | 3.9% (16.4 mW idle, 418.3 mW full; every pin annotated) | `make power-ratio` from `signoff`'s windowed power runs on lane-eco-3 and top-run-13 (not repeated on the runs of record) |
| Lane cells at synthesis | limit 100,000 | 75,423 in the synthesized netlist (`MAC_LANES` = 2) | `signoff` size, lane-run-6 |
| Lane starting utilisation | 52% +/- 2% | 54.6% (open) | run lane-run-6, `make lane-check` |
| Lane logic-region density at placement | 65% | 71.1% (open) | run lane-run-6, `make lane-check` |
| Scan chain length | 1,200 flops | lane 8 chains of 1,142 and 1,143; top's own 1,111, 634 and 79 | lane-run-6 and top-run-17 stitch reports |
| Scan shift through every chain, routed netlists | all shift | lane-run-6 8 of 8; top-run-17 with lane-run-6, 38 of 38 | `make scan-shift` |
| Lane global-route overflow and router markers | none | 0 and 0 after the repair stage's route (1 after the flow's eighth pass) | run lane-run-6 |
| Lane setup, hold and recovery slack, routed | 0 ns | setup -2.51 ns (slow) on 2,044 endpoints; hold -0.85 ns (slow) and -0.58 ns (fast) on 12 to 22 scan data pins; recovery -0.56 ns from rst_n (open) | run lane-run-6, `signoff` |
| Lane sign-off checks, all but drc and the bench group | pass | 20 pass, among them routing, lvs, equiv, rtl, gatesim (24 of 24), power (61.7 mW) and ir (0.06%); antenna found no net over the ratio and failed only on its pending row, since removed; open: slack, electrical (112 slew misses), clocks (port skew 1.64 ns) | run lane-run-6, `signoff` |
| Top global-route overflow | none | 0 | runs top-run-15 and top-run-17 |
| Top setup and hold slack, routed | 0 ns | setup -2.49 ns (slow) on 340 endpoints, from the seam's registers into the lanes' `nbr_ret_data` pins; hold -0.058 ns (fast) on 3 | run top-run-17, `signoff` |
| Top routing | no open or short | 257 nets without wires after the repair stage's whole reroute; 2 router markers | run top-run-17, `signoff` |
| Die area and aspect | 15,093,200 um2, 1.0 to 1.2 | 15,091,266 um2, 1.117 (4,106.4 x 3,675.06 um) | flow/top/config.mk; top-run-17 |
| Clock insertion delay and skew through both levels | 5.1 ns and 0.7 ns | 6.45 ns and 2.04 ns (slow), 3.22 ns and 1.19 ns (fast), latest at a lane's port register (open) | `make flat-timing` on top-run-17 and lane-run-6 |
| Flat setup and hold, functional mode | 0 ns | setup -2.52 ns (slow), hold -0.73 ns (slow) and -0.67 ns (fast) | `make flat-timing` on top-run-17 and lane-run-6 |
| Static IR drop, lane plus top | 3% per rail (lane 1%, top 2%) | lane 0.06%; top VDD 2.68% (open, over the top's 2.0% share) | `signoff` ir on lane-run-6 and top-run-17 |

## Status

The design is not signed off. The RTL was revised after the freeze at
commit e1a5ea3 for the reasons listed in runs/README.rst, and the bench,
coverage and mutants pass at both levels on it. signoff/pending lists every
known miss with its figure and cause.

The lane was built again as lane-run-6 (runs/lane-run-6.rst). Cells that
synthesis shares between two channels now stand east of the macro column
instead of in one channel, long wires get repeaters at placement, and the
flow's repair after global routing runs again, since the pin plan of
lane-run-5 removed the overflow that had stopped it. The repair stage runs
no repair round, since one made the lane worse once its nets were routed
again, and its two antenna rounds left no net over the ratio. Its `signoff`
run passed 20 checks, among them routing, lvs, equiv, rtl, gatesim, power
and ir; antenna found nothing and failed only on its pending row, since
removed; slack, electrical and clocks are open on their pending rows.
Setup is still 2.5 ns short on the read path out of the channels: 218 short
nets detour by more than 500 um round the crowded strip along the east
edge, where the seam inputs' buffers and the lane control's registers that
they feed stand 200 to 400 um apart.

The top was built again as top-run-17 (runs/top-run-16.rst and
runs/top-run-17.rst). The flow now reads `test_mode` held at 0 and leaves
`scan_en`'s setup into the other clock domains out, since neither can be
met from its budget; setup at global route went from -4.05 ns (TNS -13,674
ns) to -1.62 ns (TNS -172 ns). The repair stage completed for the first
time: its first route stopped on an untouched pin (DRT-1231), and the whole
top was routed again with two router markers. Its `signoff` run passed 14
checks, among them equiv, rtl, gatesim, crossings, sdc and power.

The main open items are:

- Lane: setup -2.51 ns on 2,044 endpoints and 112 slew misses, on nets that
  detour along the east edge; the seam exchange's registers need a place
  beside their pins. Recovery -0.56 ns from rst_n: the 3.5 ns outside share
  after the lane's 2.9 ns insertion leaves 1.9 ns for a reset tree that
  reaches every flop in 2.3 ns. Hold -0.85 ns on 12 to 22 scan data pins,
  because the repair stage strengthened 21 weak clock buffers after the
  hold repair (the flow now does it before the tree is balanced); a
  hold-only round (lane-run-7) rerouted 1,002 nets and took setup to -2.82
  ns on the stage's extraction, so it was not adopted. Port
  skew 1.64 ns. Utilisation 54.6% and logic density 71.1%. drc not run.
- Lane outputs are driven by `sg13g2_buf_1`; the repair stage's upsizing
  to `sg13g2_buf_8` found no room for six of them at the pin edge and was
  undone, so the top sees 3 ns slews on some lane outputs.
- Top: 257 nets left without wires by the repair stage's whole reroute
  (routing, parasitics and lvs fail on them; the stage now starts that
  reroute from a fresh global route, not yet run to the end); setup -2.49 ns from the
  seam's registers into the lanes' pins; 109 slew and 64 capacitance
  misses; 163 antenna nets; IR drop 2.68% on VDD against the top's 2.0%
  share; the `macros` check finds the lane's obstructions in the layout
  wider than in the final abstract (the top was built on the tree-stage
  abstract, widened); top drc has never completed.
- The clock's insertion delay through both levels is 6.45 ns against 5.1
  ns: the top's tree reaches the lanes' clock pins at 2.4 ns, partly
  through alignment buffers, the lanes add 2.9 ns on average, and the
  lanes' late port registers (port skew 1.64 ns) add the rest.
- The north end of the south-to-north arm and the east end of the
  west-to-east arm are plain channels over 30 um (design review RV-5), not
  yet measured as stretches.
- The clock-gate rules of the specification, section 8.4, are not checked
  (design review DR-27): assertions of them in the top's RTL passed every
  bench run but were not adopted, since the mutant check reads the RTL
  without assertions and Yosys then maps the top differently.
- The flat timing fails (insertion 6.45 ns, skew 2.04 ns, hold -0.73
  ns), and the power ratio and the hand-off views have not been run on
  the runs of record. The lane's hand-off now writes
  its netlist from the database with the antenna diodes, which the flow's
  netlist leaves out.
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
