# ==============================================================================
# Makefile  LEVEE-DRE physical flow, by level and stage
# ==============================================================================

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
LANE = $(ORFS) DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=build/lane
TOP  = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top

STAGES = synth floorplan place cts route finish

.PHONY: $(addprefix lane-,$(STAGES)) $(addprefix top-,$(STAGES))
.PHONY: lane-abstract lane-check lane-ci-checks lane-report ci-flow clean-lane clean-top

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

$(addprefix lane-,$(STAGES)):
	$(LANE) $(@:lane-%=%)

# One corner a session, since with several loaded the fast view takes the slow
# clock-to-output. The top's sign-off needs the typical view as well. The views
# come from the placed lane until the lane is routed.
# The views are timed without the inputs' driving cells: write_timing_model
# counts a driving cell into every arc, and the top drives the lane's pins
# with cells of its own. The flow's SDC keeps them, as the sdc check wants, so
# the views read a copy without them, beside a link to the same database.
# The abstract LEF has no antenna values, so they are added from the same
# database after the last corner, the gate and diffusion areas that each pin
# reaches inside and the metal of each input's own route by layer.
LANE_ABSTRACT_SOURCE ?= 3_place
LANE_VIEW_STEM = $(LANE_ABSTRACT_SOURCE)_views

lane-abstract:
	cd $(LANE_RESULTS_DIR) && ln -sfn $(LANE_ABSTRACT_SOURCE).odb $(LANE_VIEW_STEM).odb && \
	    if [ -f $(LANE_ABSTRACT_SOURCE).spef ]; then ln -sfn $(LANE_ABSTRACT_SOURCE).spef $(LANE_VIEW_STEM).spef; \
	    else rm -f $(LANE_VIEW_STEM).spef; fi
	grep -v '^set_driving_cell' $(LANE_RESULTS_DIR)/$(LANE_ABSTRACT_SOURCE).sdc > $(LANE_RESULTS_DIR)/$(LANE_VIEW_STEM).sdc
	@! grep -q 'set_driving_cell' $(LANE_RESULTS_DIR)/$(LANE_VIEW_STEM).sdc || \
	    { echo "lane-abstract: a driving cell is left in $(LANE_VIEW_STEM).sdc"; exit 1; }
	$(LANE) CORNERS=slow ABSTRACT_SOURCE=$(LANE_VIEW_STEM) do-generate_abstract
	$(LANE) CORNERS=typ  ABSTRACT_SOURCE=$(LANE_VIEW_STEM) do-generate_abstract
	$(LANE) CORNERS=fast ABSTRACT_SOURCE=$(LANE_VIEW_STEM) do-generate_abstract
	$(LANE) ABSTRACT_SOURCE=$(LANE_VIEW_STEM) RUN_SCRIPT=scripts/handoff_antenna.py RUN_LOG_NAME_STEM=antenna_lef run
	@grep -q 'ANTENNAGATEAREA' $(LANE_RESULTS_DIR)/levee_lane.lef || \
	    { echo "lane-abstract: no antenna values in levee_lane.lef"; exit 1; }

# Repair on the routed lane in place of the flow's fill stage, then its
# report and GDS. The stage removes its database first, and the database is
# checked as well as the run's status.
LANE_RESULTS_DIR = build/lane/results/ihp-sg13g2/lane/base

.PHONY: lane-eco
lane-eco:
	$(LANE) run RUN_SCRIPT=flow/scripts/lane_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	@test -f $(LANE_RESULTS_DIR)/6_1_fill.odb || { echo "lane-eco: no 6_1_fill.odb written"; exit 1; }
	$(LANE) do-6_final.sdc do-6_report do-gds

# The strict antenna deck on the lane's final GDS (scripts/antenna_strict.sh),
# the gate inputs behind its markers (scripts/strict_antenna_pins.py), then a
# round on the final database that gives each a diode in its row and routes
# those nets again (flow/scripts/lane_eco.tcl with the strict step alone), and
# the report and GDS, in place. The lane's own antenna check counts a diode
# that joins its gate only through a metal above the wire that breaks the
# ratio; the deck does not. LANE_STRICT_REPORT may name the deck's report
# from an earlier run, which is then read against the lane's database in
# place of a new run.
LANE_STRICT_WORK    = build/lane-strict
LANE_STRICT_REPORT ?=
LANE_STRICT_LYRDB   = $(or $(LANE_STRICT_REPORT),$(LANE_STRICT_WORK)/antenna.lyrdb)
LANE_STRICT_ARGS    = ECO_DATABASE=$(abspath $(LANE_STRICT_WORK))/6_0_strict_in.odb ECO_REPAIR_STEPS=strict \
    ECO_STRICT_PINS=$(abspath $(LANE_STRICT_WORK))/pins.txt ECO_PORT_SKEW= ECO_GATE_TEST_ENABLE=0 \
    ECO_LONG_NET_BUFFER= ECO_BUFFER_CHAIN= ECO_OUTPUT_DRIVER= ECO_PORT_BUFFER= ECO_FENCE_BUFFER= \
    ECO_FINAL_PASS=0 ECO_INPUT_DIODES=0
.PHONY: lane-strict
lane-strict:
	@if [ -z "$(LANE_STRICT_REPORT)" ]; then \
	    CHECK_WORK=$(LANE_STRICT_WORK) scripts/antenna_strict.sh $(LANE_RESULTS_DIR)/6_final.gds levee_lane; \
	    test -s $(LANE_STRICT_LYRDB) || { echo "lane-strict: the deck wrote no report"; exit 1; }; \
	fi
	mkdir -p $(LANE_STRICT_WORK)
	LEVEL=lane STRICT_LYRDB=$(LANE_STRICT_LYRDB) LANE_ODB=$(LANE_RESULTS_DIR)/6_final.odb \
	    PINS_OUT=$(LANE_STRICT_WORK)/pins.txt \
	    PINS_SOURCE="the strict deck's report $(LANE_STRICT_LYRDB), read against $(LANE_RESULTS_DIR)/6_final.odb" \
	    openroad -no_init -exit -python scripts/strict_antenna_pins.py
	@if ! grep -qv '^#' $(LANE_STRICT_WORK)/pins.txt; then echo "lane-strict: no pin to mend"; exit 0; fi; \
	cp $(LANE_RESULTS_DIR)/6_final.odb $(LANE_STRICT_WORK)/6_0_strict_in.odb && \
	$(LANE) run RUN_SCRIPT=flow/scripts/lane_eco.tcl RUN_LOG_NAME_STEM=6_0_strict $(LANE_STRICT_ARGS) && \
	test -f $(LANE_RESULTS_DIR)/6_1_fill.odb && \
	$(LANE) do-6_final.sdc do-6_report do-gds

lane-check:
	$(LANE) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

lane-ci-checks:
	$(LANE) run RUN_SCRIPT=flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

lane-report:
	$(LANE) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

clean-lane:
	rm -rf build/lane

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The top places the lane's abstract, made by lane-abstract
$(addprefix top-,$(STAGES)):
	$(TOP) $(@:top-%=%)

clean-top:
	rm -rf build/top

# Repair rounds on the routed top in place of the flow's fill stage, then its
# report and GDS. TOP_ECO_HOME can name a work folder that holds copies of
# the routed databases, and TOP_ECO_CONFIG the configuration they were built
# with. The stage removes its database first, and the database is checked
# as well as the run's status.
TOP_ECO_HOME        ?= build/top
TOP_ECO_CONFIG      ?= flow/top/config.mk
TOP_ECO_RESULTS_DIR  = $(TOP_ECO_HOME)/results/ihp-sg13g2/top/base
TOP_ECO              = $(ORFS) DESIGN_CONFIG=$(TOP_ECO_CONFIG) WORK_HOME=$(TOP_ECO_HOME)

.PHONY: top-eco
top-eco:
	$(TOP_ECO) run RUN_SCRIPT=flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	@test -f $(TOP_ECO_RESULTS_DIR)/6_1_fill.odb || { echo "top-eco: no 6_1_fill.odb written"; exit 1; }
	$(TOP_ECO) do-6_final.sdc do-6_report do-gds

# The lane's current abstract brought into the routed top's database, its
# master replaced by the LEF's (scripts/lane_master_relink.py), then its
# report and GDS, whose merge takes the lane's current GDS
LANE_VIEWS ?= build/lane/results/ihp-sg13g2/lane/base
.PHONY: top-relink
top-relink:
	TOP_ODB=$(TOP_ECO_RESULTS_DIR)/6_1_fill.odb LANE_LEF=$(LANE_VIEWS)/levee_lane.lef \
	    openroad -no_init -exit -python scripts/lane_master_relink.py
	$(TOP_ECO) do-6_final.sdc do-6_report do-gds

# A round on the relinked top's final database, in a work folder of its own
# (TOP_ROUND_HOME), whose routing it keeps: the database is taken as that
# folder's routed top, with the SDC files and the synthesized netlist that
# the stage and sign-off read. TOP_ROUND_STEPS are the round's repair steps:
# hold buffers and diodes by default, and "edits" with ECO_EDIT_TCL for a
# list of named edits. Antenna rounds follow while nets stay over the ratio.
# The lane's final values put 67 lane inputs of top-run-48, built on the
# lane's clock-tree views, over the ratio that the stage had judged with
# the earlier values (runs/top-run-48.rst). Sign-off then reads the round's
# folder (-D top_work=$(TOP_ROUND_HOME)).
TOP_ROUND_HOME   ?= build/top-round
TOP_ROUND_FROM    = $(TOP_ECO_RESULTS_DIR)
TOP_ROUND_STEPS   = hold antenna
TOP_ROUND_LONG    = 0
TOP_ROUND_RESULTS = $(TOP_ROUND_HOME)/results/ihp-sg13g2/top/base
TOP_ROUND_FILES   = 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 2_floorplan.sdc 3_place.sdc 4_cts.sdc clock_period.txt mem.json
.PHONY: top-round
top-round:
	rm -rf $(TOP_ROUND_HOME)
	mkdir -p $(TOP_ROUND_RESULTS)
	cp $(TOP_ROUND_FROM)/6_final.odb $(TOP_ROUND_RESULTS)/5_route.odb
	cp $(TOP_ROUND_FROM)/6_final.sdc $(TOP_ROUND_RESULTS)/5_route.sdc
	cd $(TOP_ROUND_FROM) && cp $(TOP_ROUND_FILES) $(abspath $(TOP_ROUND_RESULTS))/
	$(MAKE) --no-print-directory top-eco TOP_ECO_HOME=$(TOP_ROUND_HOME) ECO_REPAIR_STEPS="$(TOP_ROUND_STEPS)" \
	    ECO_ROUTE_WHOLE=0 ECO_ROUTE_KEEP_GUIDES=1 ECO_ROUTE_FULL_AFTER=11 ECO_SIZING_ROUNDS=0 ECO_LONG_ROUND=$(TOP_ROUND_LONG)

# The strict antenna deck on the repaired top's GDS (scripts/antenna_strict.sh),
# the pins behind its markers (scripts/strict_antenna_pins.py), then a round
# on the kept routing that gives each of them a diode, times the top flat
# with its lanes again, since the diodes load the seam return pins, brings
# the lanes' clock pins to their lead (the align step), and repairs hold and
# antennas (make top-round), then a round of long-net buffers and hold on
# its final wires: the top's final database, in TOP_STRICT_HOME. The deck
# counts a diode against a metal only where that metal and those below join
# it to the gate; sign-off's antenna check and the kit's deck count a diode
# anywhere on the net. TOP_STRICT_REPORT may name the deck's report from an
# earlier run, which is then read against the stage's database in place of
# a new run.
#
# A round routes nets again after the deck has read them (hold buffers,
# diodes, long-net buffers), so a net that the deck passed can break the
# ratio on the round's final wires. The deck therefore reads each round's
# GDS, and while it finds a marker a further round, up to TOP_STRICT_ROUNDS
# in all, gives the pins behind it a diode, with the hold and antenna steps
# alone, so that only those nets and the diodes' are routed again. The
# round before is kept in TOP_STRICT_HOME-previous. The last round is
# judged by make antenna-strict, as every round is by sign-off.
TOP_STRICT_HOME   ?= build/top-final
TOP_STRICT_WORK    = $(TOP_ECO_HOME)/strict
TOP_STRICT_REPORT ?=
TOP_STRICT_LYRDB   = $(or $(TOP_STRICT_REPORT),$(TOP_STRICT_WORK)/antenna.lyrdb)
TOP_STRICT_ROUNDS      = 3
TOP_STRICT_MORE_STEPS  = strict hold antenna
TOP_STRICT_RESULTS     = results/ihp-sg13g2/top/base
TOP_STRICT_FINAL       = $(TOP_STRICT_HOME)/$(TOP_STRICT_RESULTS)
.PHONY: top-strict
top-strict:
	@if [ -z "$(TOP_STRICT_REPORT)" ]; then \
	    CHECK_WORK=$(TOP_STRICT_WORK) scripts/antenna_strict.sh $(TOP_ECO_RESULTS_DIR)/6_final.gds levee_dre; \
	    test -s $(TOP_STRICT_LYRDB) || { echo "top-strict: the deck wrote no report"; exit 1; }; \
	fi
	mkdir -p $(TOP_STRICT_WORK)
	LEVEL=top STRICT_LYRDB=$(TOP_STRICT_LYRDB) TOP_ODB=$(TOP_ECO_RESULTS_DIR)/6_final.odb LANE_ODB=$(LANE_VIEWS)/6_final.odb \
	    PINS_OUT=$(TOP_STRICT_WORK)/pins.txt \
	    PINS_SOURCE="the strict deck's report $(TOP_STRICT_LYRDB), read against $(TOP_ECO_RESULTS_DIR)/6_final.odb" \
	    openroad -no_init -exit -python scripts/strict_antenna_pins.py
	$(MAKE) --no-print-directory top-round TOP_ROUND_FROM=$(TOP_ECO_RESULTS_DIR) TOP_ROUND_HOME=$(TOP_STRICT_HOME) \
	    TOP_ROUND_STEPS="flat strict align hold antenna" TOP_ROUND_LONG=1 \
	    ECO_STRICT_PINS=$(abspath $(TOP_STRICT_WORK)/pins.txt)
	@round=2; while [ $$round -le $(TOP_STRICT_ROUNDS) ]; do \
	    work=$(TOP_STRICT_WORK)-$$round; \
	    echo "top-strict: the deck on round $$((round - 1))'s GDS"; \
	    if CHECK_WORK=$$work scripts/antenna_strict.sh $(TOP_STRICT_FINAL)/6_final.gds levee_dre; then \
	        echo "top-strict: no marker after round $$((round - 1))"; exit 0; \
	    fi; \
	    test -s $$work/antenna.lyrdb || { echo "top-strict: the deck wrote no report"; exit 1; }; \
	    LEVEL=top STRICT_LYRDB=$$work/antenna.lyrdb TOP_ODB=$(TOP_STRICT_FINAL)/6_final.odb \
	        LANE_ODB=$(LANE_VIEWS)/6_final.odb PINS_OUT=$$work/pins.txt \
	        PINS_SOURCE="the strict deck's report $$work/antenna.lyrdb, read against round $$((round - 1))'s 6_final.odb" \
	        openroad -no_init -exit -python scripts/strict_antenna_pins.py || exit 1; \
	    if ! grep -qv '^#' $$work/pins.txt; then \
	        echo "top-strict: the markers after round $$((round - 1)) name no pin of the top"; exit 0; \
	    fi; \
	    rm -rf $(TOP_STRICT_HOME)-previous && mv $(TOP_STRICT_HOME) $(TOP_STRICT_HOME)-previous || exit 1; \
	    $(MAKE) --no-print-directory top-round TOP_ROUND_FROM=$(TOP_STRICT_HOME)-previous/$(TOP_STRICT_RESULTS) \
	        TOP_ROUND_HOME=$(TOP_STRICT_HOME) TOP_ROUND_STEPS="$(TOP_STRICT_MORE_STEPS)" TOP_ROUND_LONG=0 \
	        ECO_STRICT_PINS=$$(realpath $$work/pins.txt) || exit 1; \
	    round=$$((round + 1)); \
	done; \
	echo "top-strict: $(TOP_STRICT_ROUNDS) rounds run; make antenna-strict judges the last"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The lane through placement, then the checks that stop a landing
ci-flow:
	$(MAKE) lane-place
	$(MAKE) lane-ci-checks
	$(MAKE) lane-check

# ------------------------------------------------------------------------------
# Early sign-off and the landing check
# ------------------------------------------------------------------------------

LANE_RESULTS = build/lane/results/ihp-sg13g2/lane/base
TOP_RESULTS  = build/top/results/ihp-sg13g2/top/base

.PHONY: function-lane function-top early-lane early-top ci

function-lane:
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/lane.function

function-top:
	signoff run signoff/top.toml --only lock,design,bench,coverage,mutants --out build/signoff/top.function

early-lane:
	signoff run signoff/lane.toml --early $(LANE_RESULTS)/3_place.odb

# The top is held on its synthesized netlist, with the lane's placed abstract
early-top:
	$(MAKE) lane-abstract
	$(MAKE) top-synth
	signoff run signoff/top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D top_work=build/top

# The function checks run beside the flow; every step is reported
ci:
	@sh scripts/ci.sh

# ------------------------------------------------------------------------------
# Own checks, hand-off views and the whole sign-off
# ------------------------------------------------------------------------------

include scripts/signoff.mk
