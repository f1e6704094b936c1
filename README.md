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

![Routed top](doc/images/top_run52.png)

*The top of run top-run-52 (4,106.4 x 3,675.06 um) with its four lanes, the
434.7 um west-to-east arm and the 426.4 um south-to-north arm.*

## Status

LEVEE-DRE is not signed off. The design is signed off when one `make
signoff` from a clean checkout gives SIGNOFF PASS at both levels and every
own check passes. On the current layout, lane-run-36 and top-run-52:

- No clean-checkout `make signoff` has built it, and no `signoff
  --release` run has judged it. The lane is the committed lane flow from a
  clean start. The top was built across sessions on the lane's clock-tree
  views, then repaired, its lane master relinked, and mended by rounds on
  its kept routing and one named edit (runs/top-run-48.rst,
  runs/top-run-51.rst).
@@FAILS@@

@@PASSES@@

## Targets and results

The current RTL is that of commit 0df7fde. Its layout is lane-run-36 and
top-run-52. top-run-52 is top-run-50 (the top's flow and repair stage on
lane-run-36's views, the relinked lane master, a diode round and the named
edit of flow/top/eco_edits_6.tcl) with the strict round (`make
top-strict`): the flat step, a diode beside each pin behind the strict
deck's markers on top-run-50, the lanes' clock pins brought to a lead of
3.2 ns, and hold and antenna rounds. The following table gives each target
with its figure on that layout. Figures of the bench come from top-run-52's
whole `signoff` run, on the RTL of commit 0df7fde.

@@TABLE@@

signoff/pending lists every target that is missed, with its best figure
and cause. The clean-clone CI result of each landed commit is in
runs/README.rst.

## Open items

@@OPEN@@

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
| `make top-strict` | The strict antenna deck on the repaired top's GDS, the pins behind its markers (scripts/strict_antenna_pins.py), then a round with the flat, strict (a diode beside each pin), align, hold and antenna steps into build/top-final (`TOP_STRICT_HOME`), the top's final database; `TOP_STRICT_REPORT` may name the deck's report of an earlier run |
| `make lane-check` | Floorplan, pin plan and scan targets on the placed lane |
| `make x-check`, `gate-check`, `scan-shift`, `power-ratio`, `flat-timing`, `die-check`, `ir-sum`, `antenna-strict` | The project's own checks, run by `make signoff`; the top's read `TOP_WORK` (build/top-final) and `TOP_SIGNOFF` (build/signoff/top) |
| `make offgrid-check` | Off-grid drc markers against the kit SRAM's vertices; for a drc run that reads the SRAM's layout (top-run-31 and earlier) |
| `make cap-calibrate` | Extracted against estimated wire capacitance of a routed lane (the factors of flow/scripts/rc_scale.tcl) |
| `make handoff-lane`, `handoff-top` | Hand-off views of each level in build/handoff |
| `make signoff` | Both levels to GDS (the top through `make top-eco` and `make top-strict`), `signoff` on each, every own check and both hand-offs, two chains side by side where neither needs the other; build/signoff/summary.txt gets one line a step |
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
