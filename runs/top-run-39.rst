.. ==============================================================================
.. top-run-39.rst  The top's repair stage on the rebuilt top
.. ==============================================================================

=====================================================
top-run-39 to top-run-41: Repair Rules for the Top
=====================================================

1 Cause
=======

The clean-checkout build of release 1.0 rebuilt the top as top-run-38, and
its sign-off found setup -0.434 ns on 77 endpoints, 38 slew, 23
capacitance and 2 fanout misses, and 120 nets over the antenna ratio
(runs/release-1.0.rst). The top's repair stage (flow/scripts/top_eco.tcl)
had run one round: hold and setup repair on the flow's routing, diodes for
the fresh global route, and a whole reroute of the top. The stage's own
final report gave the same figures as sign-off, so the misses are not an
extraction gap. Each class has its own cause.

==================  ================================================================
Class               Cause on top-run-38
==================  ================================================================
Setup               The repair was judged on the flow's wires, which the whole
                    reroute then replaced: -0.62 ns before the repair, -0.43 ns
                    after the reroute
Slew                22 of the 38 pins on ``test_mode``, driven from its port across
                    the die with no cell that repair_design can size, and held
                    constant by case analysis, which repair_design passes over
Capacitance         The setup repair's resizing, after the round's design repair
Fanout              Two buffers of the setup repair's split move (24 and 15 loads)
Antenna             Diodes placed only for the global route, and no check after the
                    detailed route; the last nets end at lane inputs, whose gates
                    stand inside the lane
==================  ================================================================

2 Changes
=========

The stage now runs a design step after the setup repair, which buffers an
input port over its slew or capacitance limit, frees case analysis on the
ports while repair_design runs, and repairs to 20% inside the limits. The
setup repair adds the buffer move, since the gates that miss behind long
wires come in one size only (``sg13g2_nand3b_1``, ``sg13g2_nand4_1``).
Diodes also go to nets within 10% of the ratio. After the round, up to four
rounds of diodes and hold buffers alone follow while nets are left over the
ratio. These keep every other net's routing and guides, and in them each
lane input over the ratio takes a diode just outside the lane's edge, by the
rule that top-run-32's named edits followed. ``ECO_REROUTE_NETS`` is now
empty, since it named nets of top-run-24.

A second repair round was tried twice on the rebuilt top and not adopted.
After its repair resized cells, the incremental detailed route stopped on
pins that the repair had not touched (DRT-1231 on ``u_regs/_1382_/A1``, then
``u_regs/_1381_/A1`` and ``u_solver/prev_sigma[8]`` once the failing net had
lost its wires). Routed in whole on the kept guides, it ended with 98
markers and 118 nets over the antenna ratio after 29 minutes. Rounds that
only add cells routed with no marker in 5 to 6 minutes.

3 Runs
======

Each run starts from top-run-38's routed database with lane-run-28's views
(the release's lane) and runs the stage at six threads.
``signoff --only slack,electrical,antenna`` then read the following.
top-run-40 resumed top-run-39's first round (``ECO_RESUME=1``) and ran the
diode and hold rounds with the lane-input rule, one of whose routes was
resumed again after a stop (DRT-0206 on ``u_fs_rx/net7135``) had started
a whole reroute, which rounds after the first no longer do.

==============================  ===============  ===============  ===============
Figure                          top-run-38       top-run-39       top-run-40
==============================  ===============  ===============  ===============
Setup, slow                     -0.434 ns, 77    -0.326 ns, 21    -0.314 ns, 20
Hold, fast                      +0.060 ns        -0.012 ns, 1     +0.052 ns
Slew pins, slow                 38               4                4
Capacitance pins, slow          23               7                6
Fanout pins                     2                0                0
Nets over the antenna ratio     120              1                0
==============================  ===============  ===============  ===============

The remaining setup endpoints are the solver's (``u_solver/step[3]`` to
``prev_det[33]``) and follow the whole reroute, as do the capacitance misses:
``u_fs_rx/ref_data[51]``, a register that drives four lane inputs, had
0.300 pF of nominal extraction on the flow's route and 0.684 pF on the
stage's. The four slew pins are diodes on one net (2.907 ns).

Flat timing of top-run-39 with lane-run-28 (``make flat-timing``) read setup
-0.459 ns at the slow corner (-0.709 on top-run-38), hold -0.026 ns (slow)
and -0.035 ns (fast), and clock insertion 6.067 ns with skew 1.445 ns. The
worst setup path is the one that flat sizing mended on top-run-32: the
``u_seam23/left_ret_valid`` tree of ``sg13g2_buf_1`` into lane 2's input
hold buffer. The list that scripts/flat_resize.tcl writes is not yet a
step, since applying it needs a round that resizes cells, which stops the
incremental route on this top. Both hold misses lie inside the lane.

top-run-41 is the committed configuration run whole on the same input (97
minutes at six threads, beside two lane runs). Its round and its four
rounds of diodes and hold buffers left 139, 10, 1 and then no net over the
ratio, and sign-off read the same figures as on top-run-40: setup -0.314 ns
on 20 endpoints (0.986 ns in all), hold +0.052 ns, 4 slew and 6
capacitance pins, no fanout or antenna miss. The resumes of top-run-40 thus
changed none of its figures.

4 Open
======

The top does not pass sign-off. Setup, slew and capacitance are left by the
whole reroute that follows the round's repair, so a repair on the final
routing that the router can finish is still needed, or a first round whose
route keeps the flow's global route. The 20% design margin and the 10%
antenna margin were not tried without.
