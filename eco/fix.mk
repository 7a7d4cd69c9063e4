FIX_RESULTS ?= build/saddleback_fix
FIX_SOURCE ?= build/fix_source
FIX_PATCHES = eco/spill_wait.patch eco/short_reset_region.patch
FIX_SIGNOFF_CONFIG ?= signoff/saddleback_fix.toml
FIX_RTL_FILES = $(patsubst rtl/%,$(FIX_SOURCE)/rtl/%,$(RTL_FILES))

F := $(FIX_RESULTS)
FIX_COPY = rm -rf $(FIX_SOURCE)/rtl $(FIX_SOURCE)/tb && cp -r rtl tb $(FIX_SOURCE)/ && \
	for change in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SOURCE) < $$change || exit 1; done

fix_timed = @mkdir -p $(F)/logs $(F)/reports && start=$$(date +%s) && \
	{ $(2) > $(F)/logs/$(1).log 2>&1 || { tail -n 30 $(F)/logs/$(1).log; exit 1; }; } && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(F)/stage_times.txt

.PHONY: fix_source fix_synth

# the frozen RTL and testbench, copied and patched with the change
$(FIX_SOURCE)/source.stamp: $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv) $(FIX_PATCHES) FORCE
	$(call content_stamp,$(FIX_COPY))

$(FIX_SOURCE)/patched: $(FIX_SOURCE)/source.stamp
	$(FIX_COPY)
	@touch $@

$(FIX_RTL_FILES) $(FIX_SOURCE)/tb/saddleback_tb.sv: $(FIX_SOURCE)/patched

fix_source: $(FIX_SOURCE)/patched

# synthesis of the changed RTL, which stands for it in equivalence and sign-off
$(F)/synth.stamp: $(FIX_RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(call content_stamp,$(SYNTH_RUN) $(DESIGN_TOP) $(FIX_RTL_FILES))

$(F)/synth.v: $(F)/synth.stamp
	$(call fix_timed,synth,$(SYNTH_RUN) $(F) $(DESIGN_TOP) constraints/func.sdc $(FIX_RTL_FILES))

fix_synth: $(F)/synth.v

# The change starts from release 1.2's routed base. The committed checksums of its routed DEF and
# netlists show that make rebuilt that base; the GDS is left out, since its writer stamps the time,
# and is checked through the DEF that it is streamed from.
BASE_CHECKSUMS = eco/base_checksums.txt
BASE_CHECKED_FILES = $(R)/final.def $(R)/final.v $(R)/final_power.v $(R)/synth.v

.PHONY: base_checksums check_base fix fix_gds

base_checksums: $(BASE_CHECKED_FILES)
	@{ echo "# release 1.2's routed base, written by make base_checksums"; sha256sum $(BASE_CHECKED_FILES); } > $(BASE_CHECKSUMS)
	@cat $(BASE_CHECKSUMS)

$(F)/base_checked: $(BASE_CHECKSUMS) $(BASE_CHECKED_FILES)
	@mkdir -p $(@D)
	@grep -v '^#' $(BASE_CHECKSUMS) | sha256sum --check --strict || \
	  { echo "the rebuilt base differs from release 1.2's, which the change starts from"; exit 1; }
	@touch $@

check_base: $(F)/base_checked

# the metal change on the routed base: spares connected, changed nets routed, other wires held
FIX_RUN = BASE_RESULTS=$(R) RESULTS_DIR=$(F) REPORTS_DIR=$(F)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) $(LAYOUT_RUN) eco/fix.tcl

$(F)/fix.stamp: $(F)/base_checked $(R)/detail_route.odb eco/fix.tcl eco/fix_settings.tcl eco/fix_checks.tcl \
		eco/checks.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(FIX_RUN))

$(F)/detail_route.odb: $(F)/fix.stamp
	@rm -f $@
	$(call fix_timed,fix,$(FIX_RUN))

$(F)/final.def $(F)/final.v $(F)/final_power.v $(F)/fix_map.txt: $(F)/detail_route.odb

# the change keeps every pin, so the base's pin order stands
$(F)/pin_order.txt: $(R)/pin_order.txt
	cp $< $@

FIX_GDS_MERGE = python3 scripts/merge_gds.py --def $(F)/final.def --top $(DESIGN_TOP) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_LEF) \
	--gds $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--allow-empty 'fakeram.*' --out $(F)/final.gds

$(F)/gds.stamp: $(F)/final.def scripts/merge_gds.py FORCE
	$(call content_stamp,$(FIX_GDS_MERGE))

$(F)/final.gds: $(F)/gds.stamp
	$(call fix_timed,gds,$(FIX_GDS_MERGE))

fix: $(F)/detail_route.odb $(F)/final.def
fix_gds: $(F)/final.gds

# equivalence of the changed layout's netlist with the changed RTL, the used spares paired by the map
FIX_EQUIVALENCE = EQUIVALENCE_SPARE_MAP=$(F)/fix_map.txt $(EQUIVALENCE_RUN) $(F) $(DESIGN_TOP) $(F)/final.v $(FIX_RTL_FILES)

$(F)/equivalence.stamp: $(F)/final.v $(F)/synth.v $(F)/fix_map.txt $(FIX_RTL_FILES) tools/equivalence.sh \
		scripts/drop_spares.py FORCE
	$(call content_stamp,$(FIX_EQUIVALENCE))

$(F)/equivalence.pass: $(F)/equivalence.stamp
	@rm -f $@
	$(call fix_timed,equivalence,$(FIX_EQUIVALENCE))
	@touch $@

.PHONY: fix_equivalence own_checks_fix
fix_equivalence: $(F)/equivalence.pass

# the change keeps the base's scan chains
own_checks_fix:
	$(call own_checks_run,--chains $(R)/scan_chains_cts.txt,fix,$(F),--results $(R) --fix $(F))

# the layers and cut layers whose shapes the change alters, for the mask order
.PHONY: fix_layers
fix_layers: $(R)/final.def $(F)/final.def
	@mkdir -p $(F)/reports
	python3 scripts/metal_layers.py $(R)/final.def $(F)/final.def --out $(F)/reports/fix_layers.rpt
