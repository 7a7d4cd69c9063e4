include grade/start_map.mk

# The 1.25 GHz grade: the changed RTL laid out afresh by the base's flow, with the grade's own
# functional constraints and settings file, in a make of its own.
GRADE_RESULTS ?= build/saddleback_1250
GRADE_SIGNOFF_CONFIG ?= signoff/saddleback_1250.toml
GRADE_SETTINGS = grade/settings.tcl
GRADE_MAKE = $(MAKE) --no-print-directory DESIGN_RESULTS=$(GRADE_RESULTS) SYNTH_RTL_FILES="$(FIX_RTL_FILES)" \
	FLOW_SDC=grade/func.sdc FLOW_SETTINGS=$(GRADE_SETTINGS) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
	SIGNOFF_EARLY_OUT=build/signoff/saddleback_1250.early OWN_CHECKS_OUT=build/ownchecks/saddleback_1250

.PHONY: grade grade_synth grade_placed grade_routed grade_ci_flow grade_equivalence own_checks_grade \
	own_checks_grade_placed views_grade

grade_synth: fix_source
	@$(GRADE_MAKE) synth

grade_placed: fix_source
	@$(GRADE_MAKE) placed

grade_routed: fix_source
	@$(GRADE_MAKE) routed

grade: fix_source
	@$(GRADE_MAKE) layout

grade_ci_flow: fix_source
	@$(GRADE_MAKE) ci_flow

# A fresh layout, so its routed netlist is compared with its own synthesis register by register,
# and that synthesis with the changed RTL.
GRADE_EQUIVALENCE = $(EQUIVALENCE_RUN) $(GRADE_RESULTS) $(DESIGN_TOP) $(GRADE_RESULTS)/final.v $(FIX_RTL_FILES)

$(GRADE_RESULTS)/routed_equivalence.stamp: $(GRADE_RESULTS)/final.v $(GRADE_RESULTS)/synth.v $(FIX_RTL_FILES) \
		tools/equivalence.sh scripts/drop_spares.py FORCE
	$(call content_stamp,$(GRADE_EQUIVALENCE))

$(GRADE_RESULTS)/routed_equivalence.pass: $(GRADE_RESULTS)/routed_equivalence.stamp
	@rm -f $@ && mkdir -p $(GRADE_RESULTS)/logs
	@$(GRADE_EQUIVALENCE) > $(GRADE_RESULTS)/logs/routed_equivalence.log 2>&1 || \
	  { tail -n 30 $(GRADE_RESULTS)/logs/routed_equivalence.log; exit 1; }
	@grep -ho "Verdict: [A-Z]* (exit [0-9]*)[^,]*" $(GRADE_RESULTS)/logs/routed_equivalence.log
	@touch $@

grade_equivalence: fix_source
	@$(MAKE) --no-print-directory $(GRADE_RESULTS)/routed_equivalence.pass

own_checks_grade:
	@$(GRADE_MAKE) own_checks

own_checks_grade_placed: fix_source
	@$(GRADE_MAKE) own_checks_placed

views_grade:
	@$(MAKE) --no-print-directory view_set VIEW_NAME=$(DESIGN_TOP)_1250 VIEW_RESULTS=$(GRADE_RESULTS) \
	  VIEW_CONFIG=$(GRADE_SIGNOFF_CONFIG)

grade_skew_read: fix_source
	@$(GRADE_MAKE) skew_read
