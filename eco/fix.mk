FIX_RESULTS ?= build/saddleback_fix
FIX_SOURCE ?= build/fix_source
FIX_PATCHES = eco/spill_wait.patch eco/short_reset_region.patch
FIX_SIGNOFF_CONFIG ?= signoff/saddleback_fix.toml
FIX_RTL_FILES = $(patsubst rtl/%,$(FIX_SOURCE)/rtl/%,$(RTL_FILES))

F := $(FIX_RESULTS)
FIX_COPY = rm -rf $(FIX_SOURCE)/rtl $(FIX_SOURCE)/tb && cp -r rtl tb $(FIX_SOURCE)/ && \
	for change in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SOURCE) < $$change || exit 1; done

.PHONY: fix_source fix_synth

# the frozen RTL and testbench, copied and patched with the change
$(FIX_SOURCE)/source.stamp: $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv) $(FIX_PATCHES) FORCE
	$(call content_stamp,$(FIX_COPY))

$(FIX_SOURCE)/patched: $(FIX_SOURCE)/source.stamp
	$(FIX_COPY)
	@touch $@

$(FIX_RTL_FILES) $(FIX_SOURCE)/tb/saddleback_tb.sv: $(FIX_SOURCE)/patched

fix_source: $(FIX_SOURCE)/patched

# Release 1.2's routed base, which the base level must still rebuild to: the committed checksums of
# its routed DEF and netlists. The GDS is left out, since its writer stamps the time, and is checked
# through the DEF that it is streamed from.
BASE_CHECKSUMS = eco/base_checksums.txt
BASE_CHECKED_FILES = $(R)/final.def $(R)/final.v $(R)/final_power.v $(R)/synth.v

.PHONY: base_checksums check_base

base_checksums: $(BASE_CHECKED_FILES)
	@{ echo "# release 1.2's routed base, written by make base_checksums"; sha256sum $(BASE_CHECKED_FILES); } > $(BASE_CHECKSUMS)
	@cat $(BASE_CHECKSUMS)

$(R)/base_checked: $(BASE_CHECKSUMS) $(BASE_CHECKED_FILES)
	@grep -v '^#' $(BASE_CHECKSUMS) | sha256sum --check --strict || \
	  { echo "the rebuilt base differs from release 1.2's"; exit 1; }
	@touch $@

check_base: $(R)/base_checked

# The changed RTL laid out afresh at 1.1 GHz by the base's flow, in the base's outline and pins, with
# settings of its own, in a make of its own. The metal change of releases 1.3 and 1.4 (eco/fix.tcl
# with eco/fix_settings.tcl and eco/fix_checks.tcl) is kept in the tree but is no longer built.
FIX_SETTINGS = eco/fix_layout_settings.tcl
FIX_MAKE = $(MAKE) --no-print-directory DESIGN_RESULTS=$(FIX_RESULTS) SYNTH_RTL_FILES="$(FIX_RTL_FILES)" \
	FLOW_SETTINGS=$(FIX_SETTINGS) SIGNOFF_CONFIG=$(FIX_SIGNOFF_CONFIG) \
	SIGNOFF_EARLY_OUT=build/signoff/saddleback_fix.early OWN_CHECKS_OUT=build/ownchecks/saddleback_fix

.PHONY: fix fix_gds fix_placed fix_ci_flow fix_equivalence own_checks_fix own_checks_fix_placed fix_skew_read

fix_synth: fix_source
	@$(FIX_MAKE) synth

fix_placed: fix_source
	@$(FIX_MAKE) placed

fix: fix_source
	@$(FIX_MAKE) routed

fix_gds: fix_source
	@$(FIX_MAKE) layout

fix_ci_flow: fix_source
	@$(FIX_MAKE) ci_flow

# the routed netlist against its own synthesis register by register, and that synthesis against
# the changed RTL
FIX_EQUIVALENCE = $(EQUIVALENCE_RUN) $(F) $(DESIGN_TOP) $(F)/final.v $(FIX_RTL_FILES)

$(F)/routed_equivalence.stamp: $(F)/final.v $(F)/synth.v $(FIX_RTL_FILES) tools/equivalence.sh \
		scripts/drop_spares.py FORCE
	$(call content_stamp,$(FIX_EQUIVALENCE))

$(F)/routed_equivalence.pass: $(F)/routed_equivalence.stamp
	@rm -f $@ && mkdir -p $(F)/logs
	@$(FIX_EQUIVALENCE) > $(F)/logs/routed_equivalence.log 2>&1 || \
	  { tail -n 30 $(F)/logs/routed_equivalence.log; exit 1; }
	@grep -ho "Verdict: [A-Z]* (exit [0-9]*)[^,]*" $(F)/logs/routed_equivalence.log
	@touch $@

fix_equivalence: fix_source
	@$(MAKE) --no-print-directory $(F)/routed_equivalence.pass

own_checks_fix:
	@$(FIX_MAKE) own_checks

own_checks_fix_placed: fix_source
	@$(FIX_MAKE) own_checks_placed

fix_skew_read: fix_source
	@$(FIX_MAKE) skew_read

# the ECO and the views take the changed layout's results from its own make
ifneq ($(DESIGN_RESULTS),$(FIX_RESULTS))
$(F)/detail_route.odb $(F)/final.def $(F)/final.v $(F)/final_power.v $(F)/pin_order.txt $(F)/synth.v: fix_source
	@$(FIX_MAKE) routed
endif
