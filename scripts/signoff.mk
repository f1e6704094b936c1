# ==============================================================================
# signoff.mk  Both levels built, signed off and handed off
# ==============================================================================

SIGNOFF_STAGES  = synth floorplan place cts route finish
SIGNOFF_CORNERS = slow typ fast
# offgrid-check is left out: it stood in for the top's drc on the kit SRAM's
# layout, which sign-off no longer reads once the lane's own run has passed
SIGNOFF_CHECKS  = lane-check scan-shift x-check power-ratio flat-timing die-check ir-sum antenna-strict

SIGNOFF_LANE_RESULTS = build/lane/results/ihp-sg13g2/lane/base
SIGNOFF_TOP_RESULTS  = build/top/results/ihp-sg13g2/top/base
SIGNOFF_LOGS         = build/signoff/logs
SIGNOFF_SUMMARY      = build/signoff/summary.txt
HANDOFF              = build/handoff

# The project's own checks, unless the Makefile has them already
ifeq ($(filter scripts/checks.mk,$(MAKEFILE_LIST)),)
include scripts/checks.mk
endif

.PHONY: signoff signoff-runs handoff-lane handoff-top $(SIGNOFF_CHECKS:%=signoff-check-%)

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

# The lane's run comes first, since the top's check levels reads its verdict.
# A run that loses a bench start to signoff's own race ("Text file busy") is
# repeated once, as in make ci.
signoff-runs:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY)
	@for level in lane top; do \
	    log=$(SIGNOFF_LOGS)/signoff-$$level.log; \
	    echo "signoff run signoff/$$level.toml --out build/signoff/$$level"; \
	    signoff run signoff/$$level.toml --out build/signoff/$$level > $$log 2>&1; \
	    if [ $$? -ne 0 ] && grep -q "Text file busy" $$log; then \
	        echo "signoff could not start a bench (Text file busy), run again"; \
	        signoff run signoff/$$level.toml --out build/signoff/$$level > $$log 2>&1; \
	    fi; \
	    verdict=$$(grep '^SIGNOFF ' $$log | tail -n 1); \
	    echo "$${verdict:-SIGNOFF ERROR $$level: no verdict, see $$log}" | tee -a $(SIGNOFF_SUMMARY); \
	done

# A check that fails is recorded, and the next one still runs. Its status
# comes from make, its line in the summary from its last verdict line. The
# check is called through a variable so that make -n only lists it.
SIGNOFF_SUBMAKE = $(MAKE) --no-print-directory

$(SIGNOFF_CHECKS:%=signoff-check-%): signoff-check-%:
	@mkdir -p $(SIGNOFF_LOGS); { $(SIGNOFF_SUBMAKE) $* 2>&1; echo $$? > $(SIGNOFF_LOGS)/$*.status; } | tee $(SIGNOFF_LOGS)/$*.log
	@result=$$([ "$$(cat $(SIGNOFF_LOGS)/$*.status)" = 0 ] && echo PASS || echo FAIL); \
	 line=$$(grep -E 'PASS|FAIL|miss|passed|failed|ratio' $(SIGNOFF_LOGS)/$*.log | tail -n 1); \
	 printf '%-5s %-12s %s\n' $$result $* "$$line" >> $(SIGNOFF_SUMMARY)

# The prerequisites are made in the order given, also under -j, and each
# stage is left to ORFS, which redoes only what is out of date. Each level's
# repair stage stands in place of its fill stage, so each level's finish is
# made by lane-eco and top-eco.
.NOTPARALLEL: signoff
signoff: $(filter-out lane-finish,$(SIGNOFF_STAGES:%=lane-%)) lane-eco $(HANDOFF)/stamps/lane-views \
         $(filter-out top-finish,$(SIGNOFF_STAGES:%=top-%)) top-eco \
         signoff-runs $(SIGNOFF_CHECKS:%=signoff-check-%) handoff-lane handoff-top
	@failed=$$(grep -c -v -E '^(PASS |SIGNOFF (PASS|OPEN) )' $(SIGNOFF_SUMMARY)); \
	 echo "$$([ $$failed -eq 0 ] && echo PASS || echo FAIL): $$(wc -l < $(SIGNOFF_SUMMARY)) verdicts, $$failed failed" >> $(SIGNOFF_SUMMARY); \
	 echo; \
	 cat $(SIGNOFF_SUMMARY); \
	 [ $$failed -eq 0 ]
