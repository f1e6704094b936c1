# ==============================================================================
# config.mk  Lane partition flow settings
# ==============================================================================

export DESIGN_NAME     = levee_lane
export DESIGN_NICKNAME = lane
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard rtl/lane/*.v rtl/lane/*/*.v rtl/common/*.v))
export SDC_FILE      = constraints/lane_func.sdc
export FLOW_SDC      = $(SDC_FILE)
export FLOW_SCRIPTS  = flow/scripts
export NUM_CORES     = 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

export SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
export CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export TYP_LIB_FILES   = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib  $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES       = $(TYP_LIB_FILES)
export SLOW_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export CORNERS         = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_macros.tcl
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline for 52% utilisation entering placement, derived in the floorplan
# record. The core is inset by ten sites and one row.
export LANE_WIDTH  = 1840
export LANE_HEIGHT = 1620
export DIE_AREA    = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA   = 4.8 3.78 $(shell echo "$(LANE_WIDTH) - 4.8" | bc) $(shell echo "$(LANE_HEIGHT) - 3.78" | bc)

# ABC leaves chains of buffers on high-fanout decodes. Remove them all here
# and let the placed repair buffer each net as a tree.
export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS          = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/fastroute.tcl

# Metal2 holds the pin access and Metal3 the short hops, so the router keeps
# more of their tracks free; detailed routing then takes about half the time
# of a flat adjustment. The east part of the logic region, between the seam
# pins and the read path, keeps Metal2 at 0.3: there, with 0.65 everywhere,
# 327 nets were routed over 500 um longer than their bounding boxes at global
# route (279 mm in all) on lane-run-6's tree stage, and 133 (94 mm) with
# the east part at 0.3, for 4.8% less wire (runs/lane-run-8.rst). Elsewhere
# a further 0.5 gives Metal2 the 0.65 of before.
export ROUTE_ADJUSTMENTS    = Metal2 0.3 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_REGION_ADJUSTMENTS = Metal2 0 0 1200 1620 0.5 \
                                  Metal2 1200 1000 1840 1620 0.5 \
                                  Metal2 1200 0 1840 60 0.5
export MACRO_PLACE_HALO     = 10 10
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/lane_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/lane_channels.tcl
# The write queue stands beside the port registers, and each mouth register
# of the reference write path in the channel it feeds
export CHANNEL_MODULES      = u_ref_store/mouth_a_*:A u_ref_store/mouth_b_*:B u_live_store/u_write_fifo:C
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/lane_pdn.tcl

# TopMetal1 supply pairs, centred 40 um from the core's west edge and every
# 75.6 um after it. The last pair then ends 44 um short of the east edge, so
# that the seam pins there meet no via stack, and the top's arms, built on
# the same grid, keep their stacks in the same columns (floorplan record).
export LANE_STRAP_WIDTH   = 4.0
export LANE_STRAP_SPACING = 6.0
export LANE_STRAP_PITCH   = 75.6
export LANE_STRAP_OFFSET  = 40.0

# Pins by data flow, at two tracks a pin: the seam exchange on the east edge
# from its south end, the other buses on the south edge east of x = 900 um,
# clear of the supply pairs' via stacks (lane_pins.tcl)
export EAST_PIN_START               = 10
export EAST_PIN_END                 = 330
export SOUTH_PIN_START              = 900
export IO_PLACER_V                  = Metal2 Metal4
export IO_PLACER_H                  = Metal3 Metal5
export PLACE_PINS_ARGS              = -min_distance 2 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export PRE_IO_PLACEMENT_TCL         = $(FLOW_SCRIPTS)/lane_pins.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chain i runs from scan_in[i] to scan_out[i] on the named clock port, eight
# chains of at most 1,200 flops (the specification, section 8.3)
export SCAN_CHAINS           = 0:clk 1:clk 2:clk 3:clk 4:clk 5:clk 6:clk 7:clk
export SCAN_MAX_LENGTH       = 1200
export SCAN_PORT_BUFFER      = sg13g2_buf_4
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/lane_global_place.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The logic region's limit of the specification, section 9.2
export PLACE_DENSITY     = 0.65
export GPL_TIMING_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0.05

# The channel fences stall near 20% overflow, and the placer then reports
# divergence. Stop there, with smaller steps, and leave the rest to the
# legalizer.
export GPL_ROUTABILITY_DRIVEN = 0
export MAX_PLACE_STEP_COEF    = 1.03
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.2

# The placement improver moves cells across the channel fences
export ENABLE_DPO            = 0
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place_repair.tcl
# Repeaters on wires over 500 um, and margins on slew and capacitance, since
# routing lengthens the channels' nets after the placed estimate (312 slew
# and 116 capacitance misses at sign-off in run lane-run-5)
export MAX_WIRE_LENGTH       = 500
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export RESET_TREE_PORTS      = rst_n
export SETUP_SLACK_MARGIN    = 0.1
# The estimates ahead of routing read the long nets' wire capacitance at
# sign-off's, per corner (flow/scripts/rc_scale.tcl, sourced by the tree and
# global-route stages). On lane-run-8's nets with over 50 fF of wire, the
# typical extraction was 1.25 times the placement estimate and 1.41 times the
# global route's (make cap-calibrate), times 1.12 at the slow and 0.88 at the
# fast corner
export ESTIMATE_WIRE_CAP_SCALE = slow 1.40 fast 1.10
export ESTIMATE_CAP_SCALE      = slow 1.58 fast 1.24
export FENCE_MEMBERS_TCL     = $(FLOW_SCRIPTS)/channel_members.tcl
export PRE_DETAIL_PLACE_TCL  = $(FENCE_MEMBERS_TCL)
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Clock tree and route
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree as well. The builder would
# balance the flops against the SRAMs' internal clock delay, and put 1.5 ns of
# delay buffers ahead of the three branches without macros.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 250
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/pre_route.tcl

# The five unit gates stand at the clock pin, fixed before the tree, so that
# the trunk ahead of them is short, since it toggles while the lane idles.
# Each drives a strong buffer beside it, put in once the tree is built, since
# the tree builder skips a net that a buffer drives. The gated branches are
# then balanced to one insertion delay. On lane-place-4's placement, with the
# pin at the south-east corner, the branches' means came to 3.40 to 3.50 ns
# (2.53 to 2.60 with each gate at the middle of its sinks, lane-cts-7).
export CLOCK_GATE_MASTER = sg13g2_slgcp_1
export CLOCK_GATE_DRIVER = sg13g2_buf_16
export BALANCE_BUFFER    = sg13g2_buf_2
export CLOCK_REPAIR_BUFFER = sg13g2_buf_16
export BALANCE_TOLERANCE = 0.06
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# Global routing leaves about 220 overflowing edges among the 300-odd pins at
# the south edge (run lane-grt-2), which the detailed router resolves. With
# five passes of its congestion loop in place of thirty, 1,569 more were left
# over banks 1 and 2 (lane-grt-6), which became shorts in detailed routing. The
# flow's repair after global routing reroutes without that allowance and
# ran for over 20 minutes on them (lane-grt-3), so it is skipped; the tree
# stage's repair left setup and hold met with margin.
#
# With the pins by data flow, global routing ends with no overflow (run
# lane-run-5), so the repair after it runs again: on the global route's
# parasitics, which carry the detours that the placed estimate misses (a
# 0.2 mm net of the read path routed over 2.2 mm and missed setup by 2.6 ns
# in lane-run-5). The 10% of nets with the least slack go first in the
# router's congestion passes, so that they take the short way.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 10 \
                                 -critical_nets_percentage 10 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0

# The antenna repair after global routing reroutes the same way and ran for
# over ten minutes (lane-grt-5); the detailed router's own antenna repair
# stands in
export SKIP_ANTENNA_REPAIR     = 1

export MACRO_BLOCKAGES = 1

# Markers left by the global route's overflow at the pin edge fall slowly
# after the first passes (63 after twelve in lane-route-3), at two to three
# minutes a pass, so the router stops after eight and what remains stands in
# the routing check. The antenna repair after it put diodes in the channels
# that the legaliser could not place outside their fences (DPL-0036), and
# the run was lost; it is skipped, and the 255 antenna violations it found
# stand in the antenna check.
export DETAILED_ROUTE_END_ITERATION  = 8
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export SKIP_REPORT_METRICS           = 1

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Repair on the routed lane
# ------------------------------------------------------------------------------

# The repair and antenna steps skipped above run on the routed database as a
# stage of their own, flow/scripts/lane_eco.tcl, in place of the flow's fill
# stage (make lane-eco). Its detailed routing takes up to twenty passes, since
# the pin edge's markers still fell after the eighth (run lane-eco-2).
# No repair round: with the repair after global routing, a round made the
# lane worse once its nets were routed again (setup -1.60 to -2.32 ns, 71 to
# 183 slew misses, run lane-run-6), since the rerouted nets detour round the
# crowded east edge. On lane-run-8's final database with sign-off's
# parasitics, a round that only resized cells reached -0.13 ns from -1.92,
# but read -2.37 ns once its 1,496 nets were routed again globally (run
# lane-run-10); on their kept guides the detailed router had not converged
# after two to six passes (runs lane-run-12 and lane-run-14). The stage
# then runs its antenna rounds and fill only.
# One round on sign-off's extractions of lane-run-28 (lane-run-29) took setup
# from -0.340 to -0.246 ns and hold from -0.077 to +0.049 ns, with no router
# marker, so the flow now runs one round on its own extraction, whose scaled
# reading came within 0.03 ns of sign-off's there. The second rounds of
# lane-run-19 and lane-run-20 stopped OpenROAD, so there is one.
# Seven threads, so that the top's run beside it.
export ECO_DATABASE            = $(RESULTS_DIR)/5_route.odb
export ECO_REPAIR_ROUNDS       = 1
# Rules that stand in for the named edits of lane-run-21 to lane-run-26.
# Late branches of the gated trees take earlier nets of their tree until no
# register is estimated over 0.4 ns after the mean (flow/scripts/port_skew.tcl;
# sign-off allows 0.5 ns), the clock gates' test enables move up scan_en's
# buffer chain (flow/scripts/gate_test_enable.tcl), and a net that the design
# repair leaves near its slew limit (2.507 ns at the slow corner) or over
# its capacitance limit gets a buffer beside its driver.
export ECO_PORT_SKEW           = 0.40
export ECO_PORT_SKEW_REACH     = 300
export ECO_GATE_TEST_ENABLE    = 1
export ECO_LONG_NET_BUFFER     = sg13g2_buf_4
export ECO_LONG_NET_SLEW       = 2.1
# With "edits" in ECO_REPAIR_STEPS, the first round sources ECO_EDIT_TCL, a
# list of named edits on the database of record (flow/lane/eco_edits.tcl)
export ECO_REPAIR_STEPS        =
export ECO_EDIT_TCL            =
# With "strict" in ECO_REPAIR_STEPS, the first round gives each gate input
# that ECO_STRICT_PINS names a diode beside it (make lane-strict)
export ECO_STRICT_PINS         =
# A repair round keeps the guides of the nets that it touches, and its setup
# repair only resizes cells and swaps pins (flow/scripts/lane_eco.tcl). In
# runs lane-run-12 and lane-run-14 the nets without guides were left to the
# detailed router; the stage now gives them a fresh global route's guides,
# as the top's does, which no lane run has used yet.
export ECO_KEEP_GUIDES         = 1
# How far a pin of a net whose members are unchanged may stand from its
# guides, in um: one global-route cell (7.2 um)
export ECO_GUIDE_REACH         = 7.2
export ECO_SETUP_SEQUENCE      = sizeup,swap
# Ahead of each setup repair, a chain of three or more buffers in series, each
# driving only the next, whose end is within 0.3 ns of a miss loses all but
# its last buffer, unless that stands over 300 um from the chain's driver
# (flow/scripts/buffer_chains.tcl). lane-run-31's two setup misses each run
# through one (29 buffers in u_correlator/u_score, 3 behind the lane_index[1]
# port buffer); removing them in the timer on its sign-off extraction took
# the flow's slack from -0.227 to -0.02 ns.
export ECO_BUFFER_CHAIN        = 3
export ECO_BUFFER_CHAIN_MARGIN = 0.3
export ECO_BUFFER_CHAIN_REACH  = 300
export ECO_ROUTE_END_ITERATION = 20
# A second antenna round takes the nets that the first one's reroute leaves
# (14 in run lane-run-5), and a third the one net that lane-run-29's second
# round left at 218.5 against 200
export ECO_ANTENNA_ROUNDS      = 3
# After the antenna rounds, one pass on the final routing's extraction buffers
# long nets, repairs setup by the round's moves and hold under the margin,
# then runs the antenna rounds again: lane-run-30's antenna reroutes left one
# input net at 379 fF, and its setup came to -0.178 ns and its hold to
# +0.002 ns at sign-off (flow/scripts/lane_eco.tcl)
export ECO_FINAL_PASS          = 1
# ECO_INPUT_DIODES = 1 puts a diode beside every input port that lacks one,
# ahead of the antenna rounds, so that the LEF gives each input a diffusion
# area for the top's antenna check (flow/scripts/lane_eco.tcl). In
# lane-run-23 the legaliser moved the 424 diodes up to 162 um along the
# crowded pin edges and their nets detoured: 177 inputs came to over 50 fF
# (up to 0.39 pF), which the top's drivers then saw. With
# ECO_INPUT_DIODE_AT = load the diodes stand beside each input's first load
# instead, which the flow puts at the pin edge as well: lane-run-27 moved
# them up to 164 um and left 153 inputs over 50 fF (up to 0.40 pF, against
# 58 and 0.23 pF in lane-run-26). Not adopted.
export ECO_INPUT_DIODES        = 0
export ECO_INPUT_DIODE_AT      = pin
export ECO_THREADS             = 7
export ECO_DIODE               = sg13g2_antennanp
export ECO_SETUP_MARGIN        = 0.1
# The stage's own extraction is read at each corner's capacitance, as
# sign-off reads it (flow/scripts/spef_scale.tcl)
export ECO_CAP_SCALE           = slow 1.12 fast 0.88

# ECO_FENCE_BUFFER names a buffer that the stage puts outside the driver's
# fence and outside each load fence of a net between channel fences, which
# crosses the macro column where the resizer placed no buffer. In run
# lane-eco-4 the stage's extracted setup slack went from -2.45 to -1.47 ns
# (lane-eco-3 read -3.41 at sign-off), but its hold slack from 0.00 to
# -0.29 ns, and the antenna round's route kept 120 markers, so the lane of
# record (lane-eco-3) is without it.
export ECO_FENCE_BUFFER        =

# ECO_PORT_BUFFER names the buffer that the stage can put between an output
# port and the logic that its net also feeds (the four scan_out ports). The
# scan_out pins sit beside clk and scan_in at the south-east corner. In run
# lane-eco-3 the detailed router stopped there with the buffers, on clk and
# then on scan_in[1], broken at their pins (DRT-0206), and without them on
# clk as well. The buffers are left out while that corner is unsettled, every
# port net there is routed again, and a net the router still finds broken is
# routed once more.
export ECO_PORT_BUFFER         =
# Output ports drive the top's wires to the far receivers (lane_eco.tcl)
export ECO_OUTPUT_DRIVER       = sg13g2_buf_8
export ECO_REROUTE_NETS        =
export ECO_ROUTE_RETRIES       = 2
