# ==============================================================================
# config.mk  LEVEE-DRE top flow settings
# ==============================================================================

export DESIGN_NAME     = levee_dre
export DESIGN_NICKNAME = top
export PLATFORM        = ihp-sg13g2

# The lanes come as the lane flow's abstract, so their RTL is left out
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.v rtl/common/*.v))
# The flow reads the functional constraints with test_mode held at 0
# (top_flow.sdc); the clock period for synthesis is given here, since the
# flow reads it from the first file's create_clock
export SDC_FILE      = constraints/top_flow.sdc
export FLOW_SDC      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8695
export FLOW_SCRIPTS  = flow/scripts
# Up to the clock tree the record runs used 4 threads; routing takes 8
export NUM_CORES     = 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

export LANE_VIEWS  = build/lane/results/ihp-sg13g2/lane/base
export LANE_NAME   = levee_lane
export HARD_BLOCKS = $(LANE_NAME)

export ADDITIONAL_LEFS = $(LANE_VIEWS)/$(LANE_NAME).lef
export ADDITIONAL_GDS  = $(LANE_VIEWS)/6_final.gds
export CELL_LIBS       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export TYP_LIB_FILES   = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib  $(LANE_VIEWS)/$(LANE_NAME)_typ.lib
export SLOW_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEWS)/$(LANE_NAME)_slow.lib
export FAST_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEWS)/$(LANE_NAME)_fast.lib
export LIB_FILES       = $(TYP_LIB_FILES)
export CORNERS         = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_macros.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Two lanes across with the south-to-north arm between them, two lanes down
# with the west-to-east arm between them. The lane outline and the arms are
# derived in the floorplan record. With the seam pins on the lanes' east
# edges, about 570 seam nets and the scan nets pass the crossing vertically,
# so the south-to-north arm is widened from 200 um and the west-to-east arm
# narrowed from 650 um within the area goal. At 275.2 um global routing left
# 6,571 overflows, vertical, beside the crossing where the seam pins stand
# (top-run-14); at 426.4 um it left none (top-run-15). The arm's width puts
# the mirrored lanes' pins on the top's 0.48 um tracks and their supply pairs
# on the top's 75.6 um grid. The south lanes stand 0.36 um above the die's
# edge and the arm is 434.7 um tall, so that every lane's east pins fall on
# the top's 0.42 um tracks.
export LANE_WIDTH      = 1840
export LANE_HEIGHT     = 1620
export LANE_SOUTH_Y    = 0.36
export ARM_WEST_EAST   = 434.7
export ARM_SOUTH_NORTH = 426.4
export DIE_WIDTH       := $(shell echo "2 * $(LANE_WIDTH) + $(ARM_SOUTH_NORTH)" | bc)
export DIE_HEIGHT      := $(shell echo "$(LANE_SOUTH_Y) + 2 * $(LANE_HEIGHT) + $(ARM_WEST_EAST)" | bc)
export DIE_AREA        = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA       = $(DIE_AREA)

# Rows remain only on the spine, so the top's own logic is placed there
export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl

# Every net to the lanes' 3,676 pins runs in the spine, so the top keeps less
# in reserve than the lane: 1,583 overflows against 32,729 with the lane's
# adjustments (runs/top-route-1.rst)
export ROUTE_ADJUSTMENTS   = Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1
export MACRO_PLACE_HALO    = 0 0
# The first row above each south lane has its VDD rail 1.04 um from the
# lane's edge, where the grid puts no via stack, so the rail was fed only
# from the south-to-north arm: the static drop on VDD reached 2.68% at the
# west end of that row (run top-run-17; 0.09% on every other rail). Rows
# within 1.3 um of a lane's north or south edge are cut, so that rail is
# not drawn over the lanes' spans.
export CUT_ROWS_HALO       = 0 1.3
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_lanes.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl

# The solver in a fence of the west-to-east arm, just east of the crossing
# and the lanes' sum pins, and 80 um clear of the lanes' edges, where the
# buffers of the lanes' pins stand. Left free, its cells spread over both
# arms and its 17 x 17 product missed by 11 ns (top-place-2). Its cells take
# 255,000 um2 in global placement once sized for timing, so the fence of
# 1,800 x 275 um holds them at about 52%. The seam parts stand beside the
# pin groups they serve: the 0|1 part in the north half of the
# south-to-north arm, the 2|3 part in its south half and the 1|2 part at the
# crossing. Their regions let other cells in, such as the lanes' seam
# multiplexers and the peak merge.
ARM_SOUTH := $(shell echo "$(LANE_SOUTH_Y) + $(LANE_HEIGHT)" | bc)
ARM_NORTH := $(shell echo "$(ARM_SOUTH) + $(ARM_WEST_EAST)" | bc)
ARM_EAST  := $(shell echo "$(LANE_WIDTH) + $(ARM_SOUTH_NORTH)" | bc)
export TOP_REGIONS := u_solver $(shell echo "$(ARM_EAST) + 30" | bc) $(shell echo "$(ARM_SOUTH) + 80" | bc) \
                      $(shell echo "$(ARM_EAST) + 1830" | bc) $(shell echo "$(ARM_NORTH) - 80" | bc) \
                      u_seam01 $(LANE_WIDTH) $(ARM_NORTH) $(ARM_EAST) $(shell echo "$(ARM_NORTH) + 600" | bc) \
                      u_seam12 $(LANE_WIDTH) $(ARM_SOUTH) $(ARM_EAST) $(ARM_NORTH) \
                      u_seam23 $(LANE_WIDTH) $(shell echo "$(ARM_SOUTH) - 600" | bc) $(ARM_EAST) $(ARM_SOUTH)
export TOP_REGIONS_INCLUSIVE = u_seam01 u_seam12 u_seam23

# Sensor and link west, comparator east, register port south, scan north
export IO_PLACER_V                  = Metal2 Metal4
export IO_PLACER_H                  = Metal3 Metal5
export PLACE_PINS_ARGS              = -min_distance 2 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export PRE_IO_PLACEMENT_TCL         = $(FLOW_SCRIPTS)/top_pins.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The lanes' chains pass straight through on bits 0 to 31, and the top's own
# take bits 32 to 37, each at most 1,200 flops (the specification, section
# 8.3). Each own chain's ports are buffered apart from the logic.
export SCAN_CHAINS           = 32:clk 33:clk 34:clk 35:clk 36:sen_clk 37:cfg_clk
export SCAN_MAX_LENGTH       = 1200
export SCAN_PORT_BUFFER      = sg13g2_buf_4
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.65
# The timing-driven pass's repair stopped on the core reset's net (RSZ-2008,
# "wire step options empty", top-run-14), so placement is not timing-driven
export GPL_TIMING_DRIVEN     = 0

# With the fence, the routability pass inflated the solver past its fence
# and the placer diverged (GPL-0307); smaller steps, as in the lane
export GPL_ROUTABILITY_DRIVEN = 0
export MAX_PLACE_STEP_COEF    = 1.03
export HOLD_SLACK_MARGIN     = 0.05
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place_repair.tcl

# Rebuffering strung chains of 30 single buffers on the solver's side paths
# (run top-place-5, -3.56 ns), so setup repair resizes and clones only
export SETUP_MOVE_SEQUENCE   = unbuffer,sizeup,swap,clone,split
export FENCE_MEMBERS_TCL     = $(FLOW_SCRIPTS)/region_members.tcl

# The placement improver moves cells across the solver's fence
export ENABLE_DPO            = 0
export PRE_DETAIL_PLACE_TCL  = $(FENCE_MEMBERS_TCL)
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Clock tree and route
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/fence_wrap.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/pre_route.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# The lanes' clock pins lead the top's sinks by the lane's mean insertion
# delay: 2.93 to 3.00 ns over the five gated branches after the tree of run
# lane-run-5, whose gates stand at the clock pin (2.30 ns, the routed
# lane-eco-2, with the gates at the middle of their branches)
export CLOCK_PORT         = clk
export LANE_CLOCK_LATENCY = 3.00
export BALANCE_BUFFER     = sg13g2_buf_8
export BALANCE_TOLERANCE  = 0.06

# The flow's repair after global routing also works on the scan enable's
# paths, which the flow leaves free for hold repair and which stay over 2 ns
# short after the tree (top-cts-1); sign-off holds the enable in functional
# mode. The tree stage's repair stands instead.
export SKIP_INCREMENTAL_REPAIR = 1

# The flow's antenna repair after global routing could not legalise four of
# its diodes (DPL-0036, top-run-13). With jumpers alone it took the global
# router's count from 875 to 598, but the flow's next step then found no
# global route (EST-0005), so the repair is off.
export SKIP_ANTENNA_REPAIR     = 1
# The flow's antenna repair after detailed routing could not legalise two of
# its diodes (DPL-0036, top-run-12) and the routed database was lost with it
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The lane's abstract has no antenna values, so flow/scripts/lane_diodes.tcl
# can put a diode at each lane input and at each top gate that a lane drives
# before global routing. All 4,159 of them crowded the lanes' pin edges, and
# global routing had not ended after three hours (run top-grt-11), so they
# are left out until fewer are placed, and the antenna caveat stays open.
export LANE_DIODES             = 0
# Ten passes of the congestion loop, as in top-run-10 (693 overflows in about
# 17 minutes); with thirty, run top-run-12's global route still held 433
# congested cells at the crossing after 65 minutes and was stopped
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 10 -congestion_report_iter_step 5 \
                                 -allow_congestion -verbose

# With the 500 um arm the global route ended with about 700 overflows at the
# spine's crossing and the passes left 33,694, 19,034, 17,277, 7,423, 6,477
# and 5,988 markers (top-run-12). With the 650 um arm they left 27,916,
# 12,577, 11,630, 3,616, 3,153 and 2,924 (top-run-13), nearly all along the
# lanes' pin edges, where every lane's pins stand at the smallest pitch. The
# router stops at its fifth end iteration, and what remains stands in the
# routing check; a wider pin span in the lane is the way to a clean route.
export DETAILED_ROUTE_END_ITERATION = 5

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Repair on the routed top
# ------------------------------------------------------------------------------

# The flow's repairs after routing are off at the top, so slew, capacitance,
# setup, hold, port buffers and antennas are repaired on the routed database
# by a stage of its own, flow/scripts/top_eco.tcl, in place of the fill stage
# (make top-eco). It starts from 5_route.odb, since the report stage that
# follows writes 6_final.odb again. ECO_SPEF_SLOW and ECO_SPEF_FAST can name
# sign-off's parasitics of ECO_DATABASE for the first round (a round on a
# final database); by default they are empty, so that no file of an earlier
# build is read, and the stage extracts its own, read at each corner's
# capacitance as sign-off reads it (ECO_CAP_SCALE, flow/scripts/spef_scale.tcl).
export ECO_DATABASE              = $(RESULTS_DIR)/5_route.odb
export ECO_SPEF_SLOW             =
export ECO_SPEF_FAST             =
export ECO_CAP_SCALE             = slow 1.12 fast 0.88
export ECO_SETUP_SDC             = constraints/top_func_mode.sdc
# One repair round, made to hold through its whole reroute. A second one on
# the first one's route keeps its guides, but after its repair the detailed
# router found no access to untouched pins: DRT-1231 on u_regs/_1382_/A1
# after 225 s (on top-run-38's route), and on u_regs/_1381_/A1, then
# u_solver/prev_sigma[8]/SCD once the failing net had lost its wires (on
# top-run-39's). Routed in whole on the kept guides, it ended with 98
# markers and 118 nets over the antenna ratio.
export ECO_ROUNDS                = 1
# A round's editing steps; ECO_REPAIR_STEPS = route only routes again the
# nets of ECO_REROUTE_NETS, as after a round that left nets open (top-run-27).
# The design step repairs slew, capacitance and fanout after the setup
# repair, whose resizing left 6 slew and 9 capacitance misses and whose
# split move left two buffers with 24 and 15 loads on top-run-38, and it
# buffers an input port over its slew limit (test_mode, 22 pins at 2.95 ns).
# With it top-run-40 ended with no fanout miss, 4 slew and 6 capacitance
# misses (38 and 23 on top-run-38).
export ECO_REPAIR_STEPS          = hold setup design antenna
# With "edits" among the steps, the setup session first sources ECO_EDIT_TCL,
# a list of named edits on the database of record (flow/top/eco_edits.tcl)
export ECO_EDIT_TCL              =
# The stage repairs on its own nominal extraction, sign-off's slow corner
# reads the maximum RC, and the whole reroute follows the repair: top-run-18
# reached -0.34 ns on the stage's figures and -1.25 ns at sign-off
export ECO_SETUP_MARGIN          = 0.3
# The setup repair adds the buffer move, which placement leaves out, since
# gates that miss behind long wires come in one size (sg13g2_nand3b_1 at
# 237 fF, sg13g2_nand4_1). The repair of top-run-39 reached +0.19 ns before
# its reroute and -0.33 ns at sign-off, against -0.62 and -0.43 ns for
# top-run-38's with the flow's moves.
export ECO_SETUP_MOVES           = unbuffer,sizeup,swap,buffer,clone,split
# Ahead of the setup repair and of the size step, chains of three or more
# single-load buffers whose output lies within 0.3 ns of a miss lose all but
# their last buffer, unless it stands over 300 um from the chain's driver
# (flow/scripts/buffer_chains.tcl), as in the lane's stage. On top-run-47
# the first round's setup repair left chains of 23, 29 and 35 in u_solver,
# and one stood on the worst path of the 45 endpoints that missed, into the
# c11 accumulator (-0.674 ns at sign-off); the routed top held none.
export ECO_BUFFER_CHAIN          = 3
export ECO_BUFFER_CHAIN_MARGIN   = 0.3
export ECO_BUFFER_CHAIN_REACH    = 300
# The whole reroute lengthens some nets after the repair, so the design step
# repairs to 20% inside the slew and capacitance limits (top-run-39, not
# tried without). Some nets grew by more: u_fs_rx/ref_data[51] from 0.30 to
# 0.68 pF of nominal extraction.
export ECO_DESIGN_MARGIN         = 20
# After the antenna rounds, a sizing round strengthens cells on paths within
# 0.15 ns of a setup miss, each stage of more than 0.12 ns tried at every
# stronger drive of its function, timed on the final routing's extraction
# with the wires' parasitics kept (flow/scripts/path_sizing.tcl), up to four
# passes over the 300 worst endpoints. On top-run-41's sign-off extraction it
# changed 83 cells and took setup from -0.314 to +0.171 ns in the timer.
export ECO_SIZING_ROUNDS         = 4
export ECO_SIZING_MARGIN         = 0.15
export ECO_SIZING_PATHS          = 300
export ECO_SIZING_DELAY          = 0.12
# The nets of cells within 2 um of a resized one are routed again with it
# (flow/scripts/top_eco.tcl): top-run-42's route stopped on a pin without an
# access point at such cells once a try.
export ECO_SIZING_REACH          = 2
# The sizing round puts a buffer beside the driver of each net with a load
# over 2.1 ns of slew (the slow corner's limit is 2.507 ns) or a driver over
# 95% of its capacitance limit on the stage's extraction
# (flow/scripts/long_nets.tcl), before its size step and again after it, as
# the lane's stage does with no margin. After top-run-43's size step three
# seam return registers came to 326 to 331 fF against 300, on the stage's
# final extraction and at sign-off alike, behind loads that the step had
# made stronger.
export ECO_LONG_NET_BUFFER       = sg13g2_buf_4
export ECO_LONG_NET_SLEW         = 2.1
export ECO_LONG_NET_CAP_MARGIN   = 0.05
# The sizing round's route lengthened two seam return nets from 254 fF on
# the round's extraction to 325 and 330 fF at sign-off (top-run-45), so one
# more round takes the long-net buffers and hold on the final wires
export ECO_LONG_ROUND            = 1
# The sizing round also times the top flat with its four lanes, the lane's
# final netlist and extraction beside the round's own (the flat step,
# scripts/flat_resize.tcl), and makes the weak buffers of the seam return
# selects and of flat paths within 0.15 ns of a miss sg13g2_buf_4: the
# lane's Liberty views give an input's setup at one slew, and top-run-49
# read +0.205 ns alone and -0.412 ns flat on the seam return into lane 1.
export ECO_FLAT_SCRIPT           = scripts/flat_resize.tcl
export ECO_FLAT_LANE_NETLIST     = $(LANE_VIEWS)/6_final.v
export ECO_FLAT_LANE_SPEF        = $(LANE_VIEWS)/6_final.spef
# The sizing round and the strict round also take out align buffers ahead of
# the lanes' clock pins until each leads the top's mean register arrival by
# 3.2 ns (the align step, flow/scripts/top_eco.tcl): the latest register
# through both levels stands 3.62 ns behind a lane's pin, and at the
# tree's lead of 3.0 ns it came to 5.727 ns against 5.1 ns (top-run-50)
export ECO_LANE_CLOCK_LEAD       = 3.2
# The strict antenna deck's pins (make top-strict): a file of pins that take
# a diode each in a round whose steps hold "strict"
export ECO_STRICT_PINS           =
export ECO_THREADS               = 6
export ECO_PORT_BUFFER           = sg13g2_buf_4
export ECO_PORT_BUFFER_PORTS     = scan_in* scan_out*
export ECO_DIODE                 = sg13g2_antennanp
export ECO_ANTENNA_ITERATIONS    = 1
# Diodes also go to nets within 10% of the ratio, since the detailed route
# strays from the global route that they were placed for (top-run-39, not
# tried without)
export ECO_ANTENNA_MARGIN        = 10
# Rounds of diodes and hold buffers alone, while the route leaves nets over
# the ratio. Each needs only its new cells placed, so its route of the
# touched nets on kept guides ends with no marker in 5 to 6 minutes. On
# top-run-39 four rounds took 139 nets to 32, 22, 18 and 1. With diodes
# beside the lane inputs (top-run-40), three took them to 10, 1 and none,
# and their hold buffers took fast hold from -0.012 to +0.052 ns.
export ECO_ANTENNA_ROUNDS        = 4

# With the global router's default of 50 congestion passes, the incremental
# route of the 790 antenna nets had not ended after 17 minutes, since the
# lanes' pin edges cannot be cleared
export ECO_CONGESTION_ITERATIONS = 5
# The whole reroute of top-run-18 ended its fifth pass with 147 markers
# (391, 171 and 147 after the fourth to sixth), along the lanes' seam pins;
# the lane's router cleared its last ones by the eighth pass
export ECO_ROUTE_END_ITERATION   = 10

# On the routed top of top-run-13 the detailed router stopped on one pin
# after another that it found no access point for (DRT-1231), eight
# untouched nets of the solver, its gated clock and the seam, each in one of
# the first three passes of a try of seven to ten minutes. Those nets are
# routed again from the start.
export ECO_ROUTE_RETRIES         = 10
# After the first stop, the whole top is routed again, the cure that the
# sign-off tool's closing notes give for DRT-1231 on untouched nets. Rounds
# after the first never do so, since their routing is what they keep.
export ECO_ROUTE_FULL_AFTER      = 1
# The incremental route stopped so in top-run-13, top-run-17 and top-run-18,
# so the route starts with the whole top, and the antennas of its fresh
# global route are repaired before detailed routing: the antenna step's
# diodes served the old wires, and 256 nets were over the ratio after the
# whole reroute of top-run-18 (flow/scripts/top_eco.tcl)
export ECO_ROUTE_WHOLE           = 1
export ECO_ROUTE_ANTENNA         = 1
# A round on a final database (ECO_DATABASE on 6_final.odb, ECO_ROUTE_WHOLE
# = 0) keeps the guides of the nets whose wires it removes, so that the
# routing that sign-off judged holds (ECO_ROUTE_KEEP_GUIDES = 1 there). The
# first round, from the flow's route, routes afresh.
export ECO_ROUTE_KEEP_GUIDES     = 0
# Empty: the list of top-run-24's open nets named three nets that a rebuilt
# top lacks and five others of the same names (top-run-38)
export ECO_REROUTE_NETS          =
