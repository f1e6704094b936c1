# ==============================================================================
# signoff.mk  Both levels built, signed off and handed off
# ==============================================================================

SIGNOFF_STAGES  = synth floorplan place cts route finish
SIGNOFF_CORNERS = slow typ fast
# offgrid-check is left out: it stood in for the top's drc on the kit SRAM's
# layout, which sign-off no longer reads once the lane's own run has passed
SIGNOFF_CHECKS  = lane-check scan-shift x-check gate-check power-ratio flat-timing die-check ir-sum antenna-strict

SIGNOFF_LANE_RESULTS = build/lane/results/ihp-sg13g2/lane/base
SIGNOFF_TOP_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/top/base
SIGNOFF_LOGS         = build/signoff/logs
SIGNOFF_SUMMARY      = build/signoff/summary.txt
HANDOFF              = build/handoff

# The project's own checks, unless the Makefile has them already. They set
# TOP_WORK, the folder of the top's final database.
ifeq ($(filter scripts/checks.mk,$(MAKEFILE_LIST)),)
include scripts/checks.mk
endif

.PHONY: handoff-lane handoff-top

# ------------------------------------------------------------------------------
# Views of the final databases
# ------------------------------------------------------------------------------

$(SIGNOFF_LANE_RESULTS)/6_final.odb $(SIGNOFF_TOP_RESULTS)/6_final.odb:
	@echo "$@ is missing: build its level through the finish stage first"
	@exit 1

LANE_VIEWS_FINAL = $(SIGNOFF_LANE_RESULTS)/levee_lane.lef $(SIGNOFF_CORNERS:%=$(SIGNOFF_LANE_RESULTS)/levee_lane_%.lib)

# The lane's views in its own results, which the top's flow reads. Each
# corner is written in a session of its own, as lane-abstract does. The set is
# written again when its database or any of its views is newer than its
# stamp, so that views written from the placed lane are replaced too.
$(HANDOFF)/stamps/lane-views: $(SIGNOFF_LANE_RESULTS)/6_final.odb $(wildcard $(LANE_VIEWS_FINAL))
	$(MAKE) --no-print-directory lane-abstract LANE_ABSTRACT_SOURCE=6_final
	mkdir -p $(@D)
	touch $@

# The hand-off's own views are written in a work folder of its own, whose
# results hold links to the final database, its SDC, SPEF and GDS, so that
# the flows' results are only read. The top's views time the lanes with the
# hand-off's lane views.
HANDOFF_THREADS      = 4
HANDOFF_LANE_HOME    = $(HANDOFF)/work/lane
HANDOFF_TOP_HOME     = $(HANDOFF)/work/top
HANDOFF_LANE_RESULTS = $(HANDOFF_LANE_HOME)/results/ihp-sg13g2/lane/base
HANDOFF_TOP_RESULTS  = $(HANDOFF_TOP_HOME)/results/ihp-sg13g2/top/base

# The top's settings that its config computes with $(shell) are blanked for
# the hand-off. Exported, each one is expanded again for every other $(shell)
# of the flow's parse, which then takes many minutes. Neither the abstract
# nor the settings that the readback takes use the die or the regions.
HANDOFF_TOP_PLAIN    = DIE_WIDTH= DIE_HEIGHT= ARM_NORTH= ARM_EAST= TOP_REGIONS=
HANDOFF_TOP_ARGS     = LANE_VIEWS=$(HANDOFF_LANE_RESULTS) $(HANDOFF_TOP_PLAIN)
HANDOFF_TOP_FLOW     = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(HANDOFF_TOP_HOME) \
                       NUM_CORES=$(HANDOFF_THREADS) $(HANDOFF_TOP_ARGS)

define link_final
	mkdir -p $(2)
	for file in $(3); do \
	    test -f $(1)/$$file || { echo "$(1)/$$file is missing"; exit 1; }; \
	    ln -sfn $(abspath $(1))/$$file $(2)/$$file; \
	done
endef

$(HANDOFF)/stamps/lane-handoff: $(SIGNOFF_LANE_RESULTS)/6_final.odb $(SIGNOFF_LANE_RESULTS)/6_final.sdc \
                                scripts/handoff_antenna.py
	$(call link_final,$(SIGNOFF_LANE_RESULTS),$(HANDOFF_LANE_RESULTS),6_final.odb 6_final.sdc 6_final.spef 6_final.gds)
	$(MAKE) --no-print-directory lane-abstract LANE_ABSTRACT_SOURCE=6_final LANE_RESULTS_DIR=$(HANDOFF_LANE_RESULTS) \
	    LANE='$$(ORFS) DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(HANDOFF_LANE_HOME) NUM_CORES=$(HANDOFF_THREADS)'
	mkdir -p $(@D)
	touch $@

$(HANDOFF)/stamps/top-handoff: $(SIGNOFF_TOP_RESULTS)/6_final.odb $(SIGNOFF_TOP_RESULTS)/6_final.sdc \
                               $(HANDOFF)/stamps/lane-handoff scripts/handoff_antenna.py
	$(call link_final,$(SIGNOFF_TOP_RESULTS),$(HANDOFF_TOP_RESULTS),6_final.odb 6_final.sdc 6_final.spef)
	cd $(HANDOFF_TOP_RESULTS) && ln -sfn 6_final.odb 6_final_views.odb && ln -sfn 6_final.spef 6_final_views.spef
	grep -v '^set_driving_cell' $(SIGNOFF_TOP_RESULTS)/6_final.sdc > $(HANDOFF_TOP_RESULTS)/6_final_views.sdc
	@! grep -q 'set_driving_cell' $(HANDOFF_TOP_RESULTS)/6_final_views.sdc || \
	    { echo "handoff-top: a driving cell is left in 6_final_views.sdc"; exit 1; }
	$(HANDOFF_TOP_FLOW) CORNERS=slow ABSTRACT_SOURCE=6_final_views do-generate_abstract
	$(HANDOFF_TOP_FLOW) CORNERS=typ  ABSTRACT_SOURCE=6_final_views do-generate_abstract
	$(HANDOFF_TOP_FLOW) CORNERS=fast ABSTRACT_SOURCE=6_final_views do-generate_abstract
	$(HANDOFF_TOP_FLOW) ABSTRACT_SOURCE=6_final_views RUN_SCRIPT=scripts/handoff_antenna.py RUN_LOG_NAME_STEM=antenna_lef run
	mkdir -p $(@D)
	touch $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# GDS, LEF, netlist, Liberty and SPEF at each corner and SDC of each mode,
# each read back before the level's folder is replaced. A missing or
# unreadable view stops the target and leaves the last folder in place.
handoff-lane: $(HANDOFF)/stamps/lane-handoff
	scripts/handoff_views.sh lane levee_lane flow/lane/config.mk $(SIGNOFF_LANE_RESULTS) $(HANDOFF_LANE_HOME) $(HANDOFF)/lane

handoff-top: $(HANDOFF)/stamps/top-handoff
	HANDOFF_FLOW_ARGS="$(HANDOFF_TOP_ARGS)" \
	    scripts/handoff_views.sh top levee_dre flow/top/config.mk $(SIGNOFF_TOP_RESULTS) $(HANDOFF_TOP_HOME) $(HANDOFF)/top

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# make signoff builds both levels, runs signoff on each, every own check and
# both hand-offs. The steps form chains, and two chains run side by side where
# neither needs the other (SIGNOFF_JOBS): the lane's sign-off run beside the
# top's flow, and the checks that read the routed top beside the top's
# sign-off run. Each step writes one line to the summary; a step that could
# not run, since one before it failed, is listed as NOT RUN, and the target
# fails unless every line is a pass.
SIGNOFF_JOBS        = 2
SIGNOFF_RUN_CORES   = 4
SIGNOFF_BUILDS      = lane-build top-build
SIGNOFF_HANDOFFS    = handoff-lane handoff-top
SIGNOFF_STEPS       = $(SIGNOFF_BUILDS) signoff-lane signoff-top $(SIGNOFF_CHECKS) $(SIGNOFF_HANDOFFS)

# A step's command, with its log, its status and one summary line
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status
	@result=$$([ "$$(cat $(SIGNOFF_LOGS)/$(1).status)" = 0 ] && echo PASS || echo FAIL); \
	 line=$$(grep -E '(PASS|FAIL|misses|miss|passed|failed|ratio|read back|Error|error)\b' $(SIGNOFF_LOGS)/$(1).log | grep -v '^\[INFO' | tail -n 1); \
	 printf '%-5s %-14s %s\n' $$result $(1) "$$line" | tee -a $(SIGNOFF_SUMMARY)
endef

.PHONY: signoff signoff-steps $(SIGNOFF_STEPS:%=signoff-step-%)

SIGNOFF_SUBMAKE = $(MAKE) --no-print-directory -j1

# The lane through its repair stage and its strict round, then its views,
# which the top reads. A build that fails stops the steps that need it.
signoff-step-lane-build:
	$(call signoff_step,lane-build,$(SIGNOFF_SUBMAKE) $(filter-out lane-finish,$(SIGNOFF_STAGES:%=lane-%)) lane-eco lane-strict $(HANDOFF)/stamps/lane-views)
	@[ "$$(cat $(SIGNOFF_LOGS)/lane-build.status)" = 0 ]

# The top through its repair stage and the strict round, whose folder
# (TOP_WORK) holds the final database
signoff-step-top-build: signoff-step-lane-build
	$(call signoff_step,top-build,$(SIGNOFF_SUBMAKE) $(filter-out top-finish,$(SIGNOFF_STAGES:%=top-%)) top-eco top-strict TOP_STRICT_HOME=$(TOP_WORK))
	@[ "$$(cat $(SIGNOFF_LOGS)/top-build.status)" = 0 ]

# The lane's run comes first, since the top's check levels reads its verdict.
# A run that loses a bench start to signoff's own race ("Text file busy") is
# repeated once, as in make ci. The verdict line is the step's line.
SIGNOFF_RUN_ARGS_lane = --out build/signoff/lane
SIGNOFF_RUN_ARGS_top  = -D top_work=$(TOP_WORK) --out $(TOP_SIGNOFF)
define signoff_level
	log=$(SIGNOFF_LOGS)/signoff-run-$(1).log; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RUN_ARGS_$(1)) > $$log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "Text file busy" $$log; then \
	    echo "signoff could not start a bench (Text file busy), run again"; \
	    signoff run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RUN_ARGS_$(1)) > $$log 2>&1; \
	fi; \
	verdict=$$(grep '^SIGNOFF ' $$log | tail -n 1); \
	echo "$${verdict:-SIGNOFF ERROR $(1): no verdict, see $$log}"; \
	case "$$verdict" in "SIGNOFF PASS"*) true ;; *) false ;; esac
endef

signoff-step-signoff-lane: signoff-step-lane-build
	$(call signoff_step,signoff-lane,$(call signoff_level,lane))

signoff-step-signoff-top: signoff-step-top-build signoff-step-signoff-lane
	$(call signoff_step,signoff-top,$(call signoff_level,top))

# Each own check after what it reads. A check that fails is recorded, and the
# next one still runs.
signoff-step-lane-check signoff-step-handoff-lane: signoff-step-lane-build
signoff-step-scan-shift signoff-step-die-check signoff-step-antenna-strict: signoff-step-top-build
signoff-step-flat-timing signoff-step-ir-sum signoff-step-power-ratio: signoff-step-signoff-top
signoff-step-handoff-lane: signoff-step-signoff-lane
signoff-step-handoff-top: signoff-step-signoff-top signoff-step-handoff-lane

$(SIGNOFF_CHECKS:%=signoff-step-%) $(SIGNOFF_HANDOFFS:%=signoff-step-%): signoff-step-%:
	$(call signoff_step,$*,$(SIGNOFF_SUBMAKE) $*)

signoff-steps: $(SIGNOFF_STEPS:%=signoff-step-%)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY) $(SIGNOFF_LOGS)/*.status
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k signoff-steps || true
	@for step in $(SIGNOFF_STEPS); do \
	    [ -f $(SIGNOFF_LOGS)/$$step.status ] || printf '%-5s %-14s %s\n' 'NOT' $$step 'RUN: a step before it failed' >> $(SIGNOFF_SUMMARY); \
	 done
	@failed=$$(grep -c -v '^PASS ' $(SIGNOFF_SUMMARY)); \
	 echo "$$([ $$failed -eq 0 ] && echo PASS || echo FAIL): $$(wc -l < $(SIGNOFF_SUMMARY)) steps, $$failed failed" >> $(SIGNOFF_SUMMARY); \
	 echo; \
	 cat $(SIGNOFF_SUMMARY); \
	 [ $$failed -eq 0 ]
