.. ==============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ==============================================================================

===========================
LEVEE-DRE Design Review
===========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, and the budgets. Each fault
below has a failing case, and each serious one is covered by a testbench run
(``+test=NAME``) or a flow run. The first table holds the findings on the
architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - s = 1.02, tx = 0: outer lanes start 7.7 px off; tx = +28 px puts lane 3 outside the search
     - High
     - Sub-bin peaks, least-squares fit of tx, ty and s, range cut to 30 px, 7 lines and s 0.995 to 1.005
     - ``corners``, against the model, with the residual after three iterations
   * - DR-2
     - tx = +10 px: lane columns 244 to 255 read past the lane, 384 wrong pixels a seam
     - High
     - Seam exchange over ``nbr_`` in free bank slots; only the frame's outer edges clamped
     - ``seams``: every seam pixel against the model
   * - DR-3
     - One netlist placed four times computes lane 0's addresses in every lane
     - Medium
     - ``lane_index`` tied in the top gives the column origin
     - ``seams``, all four lanes
   * - DR-4
     - Early-tap enables sit 3.0 ns ahead of the other sinks; skew limit 0.7 ns
     - High
     - ``en_`` registers on the balanced tree drive the gates directly; SRAM offset at most 0.3 ns
     - Sign-off gating checks at both levels, flat skew script
   * - DR-5
     - Only lane gates close at turnaround: idle power 18 to 22% of full load
     - High
     - Fifth lane gate for control and port registers; top gates its datapath
     - Idle-to-full ratio on the synthesized and final netlists
   * - DR-6
     - Lane pins on the narrow arm: 380 to 510 nets against 416 tracks
     - Medium
     - Pins face the 140 um west-to-east arm; shared ``ref_``, ``live_``, ``par_`` buses
     - Top global route: 60,316 to 97,339 overflows at the crossing with 300 and 60 um arms (top-grt-1), 693 with 500 and 200 um arms (top-run-10); the arms are widened
   * - DR-7
     - A_DIN hold 1.05 ns at the slow corner; staging register beside the macro gives 0.27 ns
     - Low
     - Staging registers at the channel mouths; one or two delay cells a pin budgeted
     - Lane hold at slow and fast corners, delay-cell count: 149 delay cells on 99 of 1,420 macro inputs after the tree (lane-cts-8)
   * - DR-8
     - 52% overall puts the logic region at 62%, over 70% after the tree
     - Medium
     - Bank-side logic in the channels; logic region at most 65% at placement
     - Floorplan check at placement: 57.8% (lane-place-4)
   * - DR-9
     - Flat field: zero variance makes the first offset win; vertical lines: singular 3x3
     - Medium
     - Variance floor, signed comparison, no peak when no valid score, pivot floor, status flag
     - ``flat_lines``, against the model
   * - DR-10
     - Third and fourth engines idle; output 2.2 frames late at one engine
     - Low
     - Engines on adjacent offsets share each reference value; delay stated per ``MAC_LANES``
     - ``workload`` prints the search length

2 Findings on the Specification
===============================

Further faults were found while the plan was turned into the specification
and during a second reading of the plan. The following table holds them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - ty = -7: output line 0 reads lines -8 to -5, which a 3-bit row address wraps to 24 to 27; a rotate cannot repeat a line
     - High
     - Kernel lines clamped to 0..31 before bank addressing; each window line has its own 4:1 bank select
     - ``corners`` at ty = +7 and -7
   * - DR-12
     - Vertical lines at the template, a horizontal edge elsewhere: the coarse ty (say 8 lines) is kept by the pivot floor
     - Medium
     - An unobservable parameter is restored to the previous frame's final value, also when no lane reports a peak
     - ``flat_lines``
   * - DR-13
     - A thin horizontal line two lines off: the search returns a multiple of 4 lines and the gradient sum at that offset is zero
     - Medium
     - The coarse peak is rescored at line resolution over every line offset of the search range (DR-26)
     - ``flat_lines`` plays ``line_offset`` and ``line_pair``
   * - DR-14
     - Reference n 30,000 cycles late: live frame n+2 overwrites window n, or a drop shifts every later pairing
     - High
     - Frames counted at both inputs; a lost live window skips search and alignment, its reference is output with the last warp and flagged DROPPED
     - ``late_ref``
   * - DR-15
     - 16-pixel pitch: lanes report -16, 0, 0, +16 px, the fit gives s = 1.0375, seam reads exceed five words
     - Medium
     - tx, ty and s clamped to the specified range after the peak fit and after every solve, and the frame flagged CLAMPED
     - ``corners``: frames at the range edge, and a 16-pixel-pitch frame that locks a period off, with CLAMPED and the clamped scale checked
   * - DR-16
     - ``cmp_`` valid by 4.535 ns from the clk port while its register is clocked at about 4.6 ns
     - Medium
     - Budgets count from the mean clock arrival at the port registers; the integration notes give the outside clock latency that this assumes
     - Sign-off port budgets, and ``make flat-timing``, which reports at each corner the time after the ``clk`` port edge at which ``cmp_valid``, ``cmp_sof`` and ``cmp_data`` are valid, on the final netlists and parasitics of both levels, and fails above 4.535 ns
   * - DR-17
     - The next window's binning overwrites the template while a late search still uses it
     - Medium
     - A new live window is taken only after the search of the previous one has ended
     - ``late_ref``
   * - DR-18
     - At a line end a lane serves its left neighbour's last reads while its right neighbour prefetches the next line's first words
     - Medium
     - Fixed bank slots: t mod 4 = 1 for the right neighbour, 3 for the left one, 0 and 2 for the own interpolator
     - ``seams``
   * - DR-19
     - The first synthesis gives 49,710 lane cells against 18,000 planned; at 1,270 x 1,310 um the lane needs 140% utilisation
     - High
     - The lane outline is derived from the measured cell area at 52%, and the die and spine from the top's own cells, within an aspect of 1.0 to 1.2
     - Floorplan check at placement
   * - DR-20
     - 8,367 lane flops in four chains give 2,092 flops a chain against 1,200
     - Medium
     - Eight chains a lane and 38 scan ports at the top in the revised plan (DR-25)
     - Lane floorplan check (chain count and length)

3 Findings of the First Full Pass
=================================

The first full pass routed both levels and judged them with the sign-off
tool. The faults it showed in the plan, and the fixes in the revised plan
(the architecture's revision after the first full pass), are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - The lane's reference write FIFO stood in the channels, and its read multiplexer crossed the macro column in one cycle: setup -3.41 ns, port-register skew 0.98 ns, 6.52 ns slew on the stage address (run lane-eco-3)
     - High
     - The FIFO, its pointers and read multiplexer stand beside the port registers, and the head word is registered again at each channel mouth before the banks
     - Lane run lane-run-5: placement and tree reports; bench ``workload`` (REF_READ_CYCLES 4, no lost write)
   * - DR-22
     - 919 lane pins on 440 um of the south edge at every track, beside the via stacks: 7 shorts in the lane and 970 at the top (runs lane-eco-3, top-run-13)
     - High
     - Pins by data flow on both inner edges, two tracks apart, clear of the supply pairs' columns; the seam exchange at the south end of the east edge
     - Pin placement check in lane-run-5 (no south pin within 2 um of a pair); the router's markers at the pin edges
   * - DR-23
     - The seam's buses crossed the west-to-east arm at the crossing: 583 of 692 global-route overflows (top-run-12); at 650 um the arm held only wires over most of its length
     - High
     - Arms sized from demand within the area goal: 426.4 um south to north and 434.7 um west to east; seam split by seam and placed beside its pins
     - The top's global route: no overflow at 426.4 um (top-run-15), 6,571 at 275.2 um (top-run-14)
   * - DR-24
     - The routed top's 20 chains did not shift in the scan bench, not even the 79-flop ``cfg_clk`` chain
     - Medium
     - The bench kept one sample queue a chain, and Verilator 5.046 mixes the entries of an array of more than 16 queues; it now keeps one word a cycle and checks each record as it is written
     - ``make scan-shift`` on top-run-13: 20 of 20 chains shift; the record check fails on the old storage
   * - DR-25
     - Four chains a lane and two ``clk`` chains at the top held 2,143 and 2,256 flops against 1,200
     - Medium
     - Eight chains a lane and six own chains at the top, 38 scan ports
     - Lane floorplan check (chain count and length) and ``make scan-shift``
   * - DR-26
     - Two thin horizontal lines 5.5 lines apart: the binned search locked onto the wrong pair and the final ty ended 5.61 lines off; the trial was not kept as a case
     - High
     - The coarse peak is refined over every line offset of the search range at full line resolution, and the lane is built with two engines so the search keeps the frame pace
     - ``flat_lines`` plays ``line_pair`` with a check of the final ty against the true warp (fails before the fix, passes after)
   * - DR-27
     - Two mutants that hold a clock gate's enable open survive, since nothing reads the enables
     - Medium
     - The specification states when each gate's enable must be low (section 8.4)
     - ``make gate-check`` (in ``make ci`` and ``make signoff``): a monitor beside the testbench (tb/levee_gate_monitor.sv) judges all 26 enables against the eleven rules in the fifteen RTL bench runs, and passes on the RTL with at most 36 of the 39 allowed cycles after the work (``en_live``; ``en_ref`` 34). With ``en_live`` of ``u_gate_live`` tied high in a scratch copy of the lane, all fifteen runs fail. Sign-off's bench cannot carry the monitor, because its gate-level and mutant runs have no hierarchy and its design check refuses a bench that reaches inside the design, so the two mutants that hold an enable open still survive sign-off's mutant check (open). Assertions in the top's RTL were tried first and not adopted, since with them the flow's Yosys reader maps the top to 32,308 cells instead of 32,726
   * - DR-28
     - The power sources stopped at x = 3,375 um on a 3,880 um die
     - Low
     - The array is generated from the die's outline by script
     - ``signoff --only ir`` on the top; ``make ir-sum``
   * - DR-29
     - A reset port's bound, ``set_max_delay -ignore_clock_latency`` of one period, counted the clock's insertion delay on the launch side (the input delay counts from the mean arrival) and not on the capture side: the lane's reset tree kept 1.9 ns and missed recovery by 0.56 ns (lane-run-6), the top's synchronizer by 0.38 ns (top-run-18)
     - Medium
     - The bound is the period plus the mean clock arrival, in the lane's and the top's functional constraints
     - ``signoff`` slack on lane-run-8 (recovery met) and top-run-19
   * - DR-30
     - The first row above each south lane had its VDD rail 1.04 um from the lane's edge, where the grid put no via stack; fed only from the south-to-north arm, it dropped 2.68% (top-run-17)
     - Medium
     - Rows within 1.3 um of a lane's north or south edge are cut
     - ``signoff`` ir on top-run-18 (VDD 0.63%, VSS 0.11%)
   * - DR-31
     - Between the lane's seam pins and its read path, Metal2 kept 35% of its tracks for global routing, and 327 short nets detoured by over 500 um; the read path's worst stage drove 0.42 pF (lane-run-6)
     - High
     - Metal2 at 0.3 in the east part of the logic region (flow/lane/config.mk)
     - Global-route trials lane-grt-9 to lane-grt-12 (133 detours with the change); ``signoff`` on lane-run-8 (setup -1.92 ns from -2.51 ns, open)
   * - DR-32
     - The repair stages read their own extraction at its nominal capacitance, where sign-off times the slow corner at 1.12 and the fast at 0.88 times it: the top's stage read -0.17 ns where sign-off read -0.71 ns on the same routing (top-run-19)
     - High
     - Each corner reads the stage's extraction at sign-off's scale (``ECO_CAP_SCALE``, flow/scripts/spef_scale.tcl)
     - top-run-20: the stage and sign-off both read -0.58 ns
   * - DR-33
     - A second repair round reroutes what it touched. Routed globally again around the finished routing, the lane's 1,496 touched nets detoured (-0.13 ns before routing, -2.37 ns after, lane-run-10); the top's whole reroute took -0.31 ns to -0.58 ns (top-run-20); and an incremental global route in a session with no global route of its own routes no net marked by connecting a pin again, which left 60 top nets without guides and open (top-run-21, top-run-22)
     - High
     - Nets keep their guides where these reach their pins; the rest take those of a fresh global route of the whole block (flow/scripts/eco_guides.tcl)
     - top-run-23 (runs/top-run-20.rst); on the lane lane-run-17 and lane-run-18 (runs/lane-run-15.rst), 707 and 92 nets routed again with no marker
   * - DR-34
     - A failed legalisation left the cells that it had placed where it put them, and the retry with the port buffers' old masters started from there: output buffers stood up to 420 um from their pins and the lane read -1.79 ns once routed (lane-run-15)
     - High
     - Each retry starts from the positions before the first try (flow/scripts/lane_eco.tcl)
     - lane-run-17: one round took lane-run-8 from -1.92 to -0.50 ns at sign-off, and lane-run-18 to -0.25 ns on 4 endpoints
   * - DR-35
     - The flow's estimates read the long nets low: over 50 fF, sign-off's typical extraction was 1.25 times the placement estimate and 1.41 times the global route's, so repair ahead of routing saw -0.05 ns where sign-off read -1.92 ns (lane-run-8)
     - High
     - The tree and global-route stages scale the platform's wire and layer capacitance per corner (flow/scripts/rc_scale.tcl, factors from ``make cap-calibrate``)
     - lane-run-16: the routed lane read -0.21 ns before any repair round; not judged by sign-off
   * - DR-36
     - At the top, sign-off's drc checks the kit's SRAM layout flat inside the lane, and that layout holds 1,024 Metal1 pin vertices off the 5 nm grid a macro (20,480 markers of metal1_pin_Offgrid on top-run-23)
     - Medium
     - Listed as a ``tool:`` row; ``make offgrid-check`` finds every marker on a macro vertex and none elsewhere
     - top-run-23's drc (runs/top-run-24.rst); tests/cases/offgrid_case.py. On top-run-32 sign-off took the lanes as black boxes, since lane-run-26's whole run passed drc and lvs on their GDS, and the top's drc passed with no marker (runs/top-run-32.rst)
   * - DR-37
     - After the kept-guide routes, nets were left open with no router marker, each with a pin that its wires do not reach, most at a buffer that the round's repair had added (8 in top-run-24, 6 in top-run-25, 3 in top-run-26)
     - High
     - A net named in ``ECO_REROUTE_NETS`` loses its wires and guides, and every net without wires takes a fresh global route's guides; the cause in the router was not found
     - top-run-25 closed the eight nets of top-run-24 and top-run-26 the six of top-run-25, but each round left new ones; top-run-27, a round with no repair (``ECO_REPAIR_STEPS=route``), closed the last three and left none (runs/top-run-24.rst)
   * - DR-38
     - The lane's 24 late port registers (0.79 ns of port skew, lane-run-18) all hang behind ``u_gate_ctrl`` at the ends of five chains of wire buffers, which the tree builder ran from the tree's south half to ``u_control`` registers 900 to 1,550 um north, while the gated tree's own upper nets pass within 35 to 190 um of each chain's head
     - High
     - Named edits on the routed lane (flow/lane/eco_edits.tcl, eco_edits_2.tcl and eco_edits_3.tcl): each chain's head, and in the end one leaf, takes an earlier net of the same gated tree, checked to have the same gate at its root; buffers left driving nothing are removed, and delay cells restore the hold that the moved registers and the added load took from scan links and seam return inputs at the fast corner
     - ``signoff`` clocks on lane-run-21 (0.598 ns, 2 registers), lane-run-22 (0.534 ns) and lane-run-26 (0.451 ns, in its whole run's SIGNOFF PASS; runs/lane-run-21.rst)
   * - DR-39
     - The repair rounds left misses that their own extraction read as met: four weak gates driving loads 270 to 340 um away (16 slew misses up to 3.36 ns), one SRAM output at 65.7 fF against 64 fF, the write queue's read pointer through ``sg13g2_buf_1`` fanout buffers (-0.248 ns) and ``scan_en`` at the end of eight buffers into a clock gate's scan enable (-0.065 ns); the two rounds that followed stopped OpenROAD in the global router's callback (lane-run-19 and lane-run-20)
     - High
     - Named edits on lane-run-18 read on sign-off's parasitics: a buffer beside each far driver, a buffer at the SRAM's output, stronger fanout buffers, and the enable taken from the chain's first net
     - ``signoff`` on lane-run-21 and lane-run-26: slack and electrical met at every corner (runs/lane-run-21.rst)
   * - DR-40
     - ``test_mode`` ran unbuffered from its port on the north edge to the lanes and the reset synchronisers 3.7 to 3.9 mm away, with 16 antenna diodes (22 slew misses up to 3.0 ns), since the port repair skips an input under case analysis; three output drivers stood 2.76 mm from their ports (735 fF against 600 fF)
     - Medium
     - Named edits on the routed top (flow/top/eco_edits.tcl): a buffer at the port and one beside each pair of synchronisers; stronger output drivers and registers; the one late clock pin moved to its sibling leaf 80 um away
     - ``signoff`` electrical and clocks on top-run-31: no slew or capacitance miss, clock pin slew 140 ps (runs/lane-run-21.rst)
   * - DR-41
     - The lane's LEF gave a diffusion area only to the 96 of 521 inputs that had a diode inside the lane, so the top's antenna check read top wires into the other inputs against the plain limit of 200 (10 of top-run-28's 16 nets over the ratio); and a routed top keeps the lane's master as its first stage read it, so a new LEF does not reach its check
     - High
     - ``make top-relink`` replaces the lane's master in the routed top's database by its current LEF's: pins, obstructions and antenna values (scripts/lane_master_relink.py; until commit 4e7a588 it set the gate and diffusion areas alone, by scripts/lane_master_antenna.py, which stays in the tree). A diode beside every input port that lacked one (``ECO_INPUT_DIODES``, lane-run-23) was not adopted: the legaliser moved the 424 diodes up to 162 um along the crowded pin edges, and 177 inputs came to over 50 fF (up to 0.39 pF), so the top's own extraction then read 190 slew and 118 capacitance misses; diodes beside each input's first load, which also stands at the pin edge, left 153 inputs over 50 fF (lane-run-27), and were not adopted either
     - ``make top-relink`` on top-run-28 with lane-run-24's LEF: 7 nets over the ratio, all at top gates; on top-run-48 with lane-run-36's LEF, sign-off's macros check passes where it had failed on the clock-tree lane's obstructions (runs/top-run-48.rst); the lane of record (lane-run-26) has no such diodes, and the nets at its inputs were mended at the top instead (DR-42; runs/lane-run-21.rst)
   * - DR-42
     - The repair rounds put each net's diodes beside its driver or another of its pins, so 15 nets of top-run-31 stayed over the antenna ratio at the pin that broke it, 9 at lane inputs (diodes up to 280 um away) and 6 at top gates
     - High
     - A diode beside each of the 17 pins over the ratio, just outside the lane's edge at a lane pin (``eco_edit_diode``, flow/top/eco_edits_2.tcl)
     - ``signoff`` antenna on top-run-32: no net over the ratio (runs/top-run-32.rst)
   * - DR-43
     - The lane's timing views give a pin's setup at one input slew, so the top read the seam return into lanes 1 and 2 as met (+0.048 ns) while flat timing missed it by 0.540 ns on 42 endpoints: each return select reached its 512 gates through chains of ``sg13g2_buf_1``, and the gates' slow edges slowed the lanes' input hold buffers
     - Medium
     - 227 top buffers on the selects' trees and on flat paths near a miss made ``sg13g2_buf_4``, found by flat timing (scripts/flat_resize.tcl, flow/top/eco_resize_2.txt)
     - ``make flat-timing`` on top-run-32 and lane-run-26: setup +0.113 ns at the slow corner (runs/top-run-32.rst)
   * - DR-44
     - Ten mutants survive the bench, six in the lane (``command_valid`` and ``par_read_cycles`` never reset, ``u_gate_live``'s enable held open, and three control conditions of the interpolator and the gradient) and four at the top (a lane's ``column_end`` bit 13, lane 0's ``decision_valid`` in its neighbour requests, ``hold_ctrl[3]`` and a lane's ``phase_start``)
     - Low
     - None found at the ports. Reasoned from the RTL and the specification, each changes only state that is reloaded before use, a value used in no cycle where it differs, or a clock gate's extra edges on registers whose loads are held off, so none changes an output. A scratch simulation compared every top output cycle by cycle with and without each survivor over the twelve runs, the extra cases and a sweep of 69 core resets around lane 0's first commands, and found no difference; that harness looked inside the design, which the bench must not, and is not kept
     - Not covered at the ports (listed); the mutant bars pass with them (lane 90% and 85%, top 93.3% and 90%)
   * - DR-45
     - Sign-off's antenna check and the kit's deck count a diode that only a higher metal joins to the gate, so ``make antenna-strict`` still found 165 gates over the ratio on top-run-32 (780 markers), 157 of them at the top: lane inputs reached from the top and top cells on long nets
     - Medium
     - A diode beside each of the 94 top pins behind those gates (scripts/strict_antenna_pins.py, flow/top/eco_edits_3.tcl), then rounds for the nets that the reroutes broke (top-run-34 to top-run-37)
     - ``make antenna-strict`` on top-run-34: 14 gates (70 markers), 8 of them in the lane's own cell (runs/top-run-33.rst)
   * - DR-46
     - The lane of record closed by lists of named edits, which a clean checkout's build does not hold: the rebuilt lane (lane-run-28) missed the port-register skew by 0.362 ns, setup, hold and a few slews, capacitances and antennas
     - High
     - Rules of the repair stage in place of the lists: late branches of the gated trees moved onto earlier nets of their tree (flow/scripts/port_skew.tcl), the clock gates' test enables up scan_en's buffer chain (flow/scripts/gate_test_enable.tcl), a buffer beside each driver of a net near its slew or over its capacitance limit, one repair round, and a final pass on the final routing's extraction
     - ``signoff --only slack,clocks,electrical,antenna`` on lane-run-31: port skew 0.457 ns, hold +0.046 ns, no slew, capacitance or antenna miss; setup -0.118 ns on two endpoints, open (runs/lane-run-30.rst)
   * - DR-47
     - The top's repair stage judged its setup repair on the flow's wires and then routed the whole top again, so setup, slew and capacitance came back; ``test_mode``'s port net and the setup repair's split buffers were left unrepaired, and diodes were placed for the global route alone
     - High
     - A design step after the setup repair with the ports' case analysis freed, the buffer move in the setup repair, and rounds of diodes and hold buffers on kept routing with a diode beside each lane input over the ratio
     - ``signoff --only slack,electrical,antenna`` on top-run-40: no antenna, hold or fanout miss; setup -0.314 ns, 4 slew and 6 capacitance misses, open (runs/top-run-39.rst)
   * - DR-48
     - The flow's timing repair left chains of buffers in series, each driving only the next, on near-critical paths of the lane: 29 within 40 um in ``u_correlator/u_score`` (3.4 ns of the path to ``vr[14]``) and 3 behind the ``lane_index[1]`` port buffer, so the rebuilt lane missed setup by 0.118 ns where the stage's sizing could not reach
     - High
     - The repair stage removes all but the last buffer of each chain of three or more whose end is within 0.3 ns of a miss, unless the chain spans over 300 um (flow/scripts/buffer_chains.tcl), ahead of each setup repair
     - ``signoff --only slack,clocks,electrical,antenna`` on lane-run-35 (runs/lane-run-35.rst)
   * - DR-49
     - After the top's whole reroute, weak fanout buffers (``sg13g2_buf_1`` at 60 to 100 fF) held the solver's paths at -0.314 ns, which the resizer could not see, since it times each net that it touches by wire-load models; and the antenna repair gave every net without wires the wires of its global route and left them, so the detailed router kept them and stopped on pins without an access point beside them (DRT-1231)
     - High
     - A sizing round after the antenna rounds: buffers beside drivers near their slew or capacitance limit, each stage over 0.12 ns on paths within 0.15 ns of a miss tried at every stronger drive in the timer with the wires' parasitics kept (flow/scripts/path_sizing.tcl), the nets of cells within 2 um of a resized one routed again; nets without wires lose the antenna repair's global wires again
     - ``signoff --only slack,electrical,antenna`` on top-run-43 and top-run-45 (runs/top-run-42.rst)
   * - DR-50
     - DR-43's and DR-45's fixes were named edits on one routed top, so the rebuilt top lost them: flat setup missed by 0.412 ns on the seam return select into lane 1 (top-run-49 with lane-run-36) and the strict antenna deck found 704 markers (top-run-50)
     - High
     - Steps of the top's repair stage: flat (scripts/flat_resize.tcl on the round's extraction and the lane's final netlist and extraction, the weak buffers it names made ``sg13g2_buf_4``) in the sizing round and the strict round, and strict (a diode beside each pin behind the deck's markers, scripts/strict_antenna_pins.py) in the strict round after the deck's run on the stage's GDS (``make top-strict``)
     - ``make flat-timing`` on top-run-51 and top-run-53: setup +0.119 ns at the slow corner; ``make antenna-strict`` on top-run-53 (runs/top-run-51.rst)
   * - DR-51
     - The lanes' clock pins lead the top's mean register arrival by the lane's mean insertion (3.0 ns), and a lane's latest register stands 3.62 ns behind its pin, so the clock's insertion through both levels came to 5.727 ns and its skew to 1.059 ns (top-run-49), lane 0's pin 0.1 ns ahead of the other three
     - Medium
     - The align step of the top's repair stage takes align buffers out ahead of each lane's pin until it leads the top's mean by 3.2 ns (``ECO_LANE_CLOCK_LEAD``); the limits of 5.1 and 0.7 ns still need a shorter tree in the lane or the top
     - ``make flat-timing`` on top-run-53: insertion 5.526 ns and skew 0.956 ns at the slow corner, still over the limits (runs/top-run-51.rst)
   * - DR-52
     - The strict step listed only pins with no diode within 10 um, and placed each diode from the pin's centre, so that the legaliser put it a row or two away; the router joined such diodes, and the lane's own, to their gates only through a metal above the wire that broke the ratio, and 116 markers (11 gate inputs) stayed on top-run-53, 74 of them from the lane's own routing
     - Medium
     - scripts/strict_antenna_pins.py reads each marked gate's sub-net through the failing metal on the routed database and lists the input with no diffusion there (and at the top every lane input on it); diodes stand in the gate's row; ``make lane-strict`` runs the deck and a strict round on the lane, and ``make signoff`` builds the lane through it
     - lane-run-37: whole ``signoff`` run SIGNOFF PASS, and ``make antenna-strict`` on its own GDS finds no marker (62 on lane-run-36); the lister reads every marked input of both levels joined to a diffusion on lane-run-37 and top-run-55. The deck and sign-off on top-run-55 have not run, open (runs/lane-run-37.rst)
   * - DR-53
     - ``make top-strict`` ran the strict deck once, on the repaired top's GDS, and its round then routed nets again (diodes, hold buffers, antenna rounds, long-net buffers) with no deck after it; the top that ``make signoff`` builds from a clean checkout of commit 5611b4c holds one marker, ``u_seam12/_1070_/A`` on ``nbr_rsp_data[474]`` (lane 1's output ``nbr_rsp_data[218]``), 465 on Metal4 against 200
     - Medium
     - ``make top-strict`` runs the deck on each round's GDS, and while it finds a marker a further round with the strict, hold and antenna steps alone gives the pins behind it a diode, up to three rounds in all; ``make antenna-strict`` judges the last. At a top cell where the lister reads no input as exposed, the deck's marker stands and the input with the most metal is listed
     - Not run: no build has run the new rounds, open (``antenna_strict`` in signoff/pending)


4 Findings on the Revised Plan
==============================

The revised plan was reviewed in the same way before the lane was placed
again. The findings on the architecture's revision come first (RV), then
those on the floorplan as written for the flow (FP), with the fixes taken.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The 511|512 seam is diagonal, so about 570 of its nets pass the crossing
     - High
     - Seam pins at the south end of the R0 east edge, beside the crossing in every orientation; ``dre_seam`` split by seam
     - The top's global route
   * - RV-2
     - A 200 um south-to-north arm has 832 vertical tracks at the crossing, 78% of them taken by seam and scan nets
     - High
     - South-to-north arm widened to 426.4 um from the west-to-east arm, within the area goal
     - The top's global route: no overflow (top-run-15)
   * - RV-3
     - From the ``clk`` port the comparator output must be valid by 4.535 ns, which under the skew limit caps the latest sink near 4.5 ns
     - Medium
     - The integration notes state the outside clock latency that the budgets assume, and the flat check reports the comparator valid time from the port
     - ``make flat-timing`` on the final layout: the comparator outputs' latest valid time after the ``clk`` port edge at the slow and fast corners, against 4.535 ns
   * - RV-4
     - The cell ceilings allow 150,000 lane cells, more than the outline holds
     - Low
     - No change to the limits; the floorplan check holds the starting utilisation
     - Lane floorplan check at each placement
   * - RV-5
     - Outside the crossing the arms held only wires over most of their length
     - Medium
     - The arms are the top's placement region and the units stand along them by data flow; a stretch over 30 um without logic counts as a plain channel
     - ``make die-check``
   * - FP-1
     - The grid generator centres a strap on its offset, so the pins' keep-out stood 2 um east of the pairs and 14 south pins came within 2 um of one
     - High
     - The pin script reads the pairs' columns from the built grid and keeps 2.5 um on each side
     - Pin placement check: no south pin within 2 um of a pair
   * - FP-2
     - The mirrored lanes' pins fell 0.16 um off the top's tracks and every east pin 0.06 to 0.12 um off, which loses the track beside each pin
     - High
     - An arm of 48.4 um plus a multiple of 75.6 um (426.4 um), south lanes at y = 0.36 um and a west-to-east arm of a multiple of 0.42 um (434.7 um)
     - The top's floorplan: every lane pin on a track
   * - FP-3
     - At 279.2 um the mirrored lanes' supply pairs stood 4 um off the top's grid
     - Medium
     - An arm of 48.4 um plus a multiple of 75.6 um aligns them
     - The top's floorplan
   * - FP-4
     - The crossing's vertical demand is about 700 nets against about 1,000 tracks clear of the grid
     - Medium
     - At 275.2 um the global route overflowed by 6,571 beside the crossing, so the arm is 426.4 um
     - The top's global route (top-run-14 and top-run-15)
   * - FP-5
     - The solver fence covered the lanes' south pins east of the crossing, and the seam fences kept the seam multiplexers and peak merge out
     - Medium
     - Solver fence 80 um clear of the lanes' edges; seam regions that let other cells in
     - The top's placement
   * - FP-6
     - The top's own north and south pins stood at one track with no keep-out at the supply pairs
     - Medium
     - Two tracks a pin and the lane's keep-out
     - The top's pin placement
   * - FP-7
     - The specification still put the lane pins on the south edge
     - Medium
     - Sections 9.1 and 9.2 amended
     - This review
   * - FP-8
     - The 1|2 seam pins stand at the two ends of the crossing, and the placer packed each seam group at the far end of its span
     - Low
     - Each half of the seam exchange takes its own 160 um stretch from the south end
     - Pin placement in lane-run-5
   * - FP-9
     - The floorplan record's arm table did not match the configuration
     - Low
     - Table rewritten from the configuration
     - ``make die-check``
   * - FP-10
     - The functional-mode budgets of lanes 2 and 3's scan ports keep only about 0.25 ns
     - Low
     - None yet
     - The top's sign-off timing
   * - FP-11
     - The outline was sized for one engine, and two are built
     - Low
     - Two engines add about 15,000 um2, within the utilisation band
     - Lane floorplan check
   * - FP-12
     - Every south pin went to Metal2
     - Low
     - Accepted: 48% of the Metal2 sites are used
     - Pin placement
