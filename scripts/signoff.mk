# ==============================================================================
# signoff.mk  Both levels built, signed off and handed off
# ==============================================================================

SIGNOFF_STAGES  = synth floorplan place cts route finish
SIGNOFF_CORNERS = slow typ fast
SIGNOFF_MODES   = func shift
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
TOP_VIEWS_FINAL  = $(SIGNOFF_TOP_RESULTS)/levee_dre.lef $(SIGNOFF_CORNERS:%=$(SIGNOFF_TOP_RESULTS)/levee_dre_%.lib)

# Each corner is written in a session of its own, as lane-abstract does. A
# set is written again when its database or any of its views is newer than
# its stamp, so that views written from the placed lane are replaced too.
$(HANDOFF)/stamps/lane-views: $(SIGNOFF_LANE_RESULTS)/6_final.odb $(wildcard $(LANE_VIEWS_FINAL))
	$(MAKE) --no-print-directory lane-abstract LANE_ABSTRACT_SOURCE=6_final
	mkdir -p $(@D)
	touch $@

$(HANDOFF)/stamps/top-views: $(SIGNOFF_TOP_RESULTS)/6_final.odb $(wildcard $(TOP_VIEWS_FINAL))
	$(TOP) CORNERS=slow ABSTRACT_SOURCE=6_final do-generate_abstract
	$(TOP) CORNERS=typ  ABSTRACT_SOURCE=6_final do-generate_abstract
	$(TOP) CORNERS=fast ABSTRACT_SOURCE=6_final do-generate_abstract
	mkdir -p $(@D)
	touch $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

LANE_HANDOFF = $(addprefix $(SIGNOFF_LANE_RESULTS)/,6_final.gds 6_final.v 6_final.spef) $(LANE_VIEWS_FINAL) \
               $(SIGNOFF_MODES:%=constraints/lane_%.sdc)
TOP_HANDOFF  = $(addprefix $(SIGNOFF_TOP_RESULTS)/,6_final.gds 6_final.v 6_final.spef) $(TOP_VIEWS_FINAL) \
               $(SIGNOFF_MODES:%=constraints/top_%.sdc)

# Every view is checked before the folder is replaced. Sign-off's parasitics
# of each corner come along where a whole run has left them.
define collect_views
	@for view in $(2); do \
	    test -f $$view || { echo "handoff-$(1): $$view is missing"; missing=1; }; \
	done; \
	exit $${missing:-0}
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp -p $(2) $(HANDOFF)/$(1)/
	$(if $(wildcard build/signoff/$(1)/parasitics/*.spef),mkdir -p $(HANDOFF)/$(1)/parasitics)
	$(if $(wildcard build/signoff/$(1)/parasitics/*.spef),cp -p build/signoff/$(1)/parasitics/*.spef $(HANDOFF)/$(1)/parasitics/)
endef

handoff-lane: $(HANDOFF)/stamps/lane-views
	$(call collect_views,lane,$(LANE_HANDOFF))

handoff-top: $(HANDOFF)/stamps/top-views
	$(call collect_views,top,$(TOP_HANDOFF))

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
# stage is left to ORFS, which redoes only what is out of date. The lane's
# repair stage stands in place of its fill stage, so the lane's finish is
# made by lane-eco.
.NOTPARALLEL: signoff
signoff: $(filter-out lane-finish,$(SIGNOFF_STAGES:%=lane-%)) lane-eco $(HANDOFF)/stamps/lane-views $(SIGNOFF_STAGES:%=top-%) \
         signoff-runs $(SIGNOFF_CHECKS:%=signoff-check-%) handoff-lane handoff-top
	@failed=$$(grep -c -v -E '^(PASS |SIGNOFF (PASS|OPEN) )' $(SIGNOFF_SUMMARY)); \
	 echo "$$([ $$failed -eq 0 ] && echo PASS || echo FAIL): $$(wc -l < $(SIGNOFF_SUMMARY)) verdicts, $$failed failed" >> $(SIGNOFF_SUMMARY); \
	 echo; \
	 cat $(SIGNOFF_SUMMARY); \
	 [ $$failed -eq 0 ]
