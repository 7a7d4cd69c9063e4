ECO_RESULTS ?= build/saddleback_eco
ECO_BASE ?= $(FIX_RESULTS)
ECO_RTL_FILES ?= $(FIX_RTL_FILES)
ECO_SIGNOFF_CONFIG ?= signoff/saddleback_eco.toml
ECO_HOOKS = ECO_REPAIR_TCL=tools/eco_repair.tcl

E := $(ECO_RESULTS)
ECO_INPUTS = eco/eco.tcl eco/settings.tcl eco/checks.tcl eco/func.sdc tools/eco_repair.tcl $(FLOW_COMMON)
ECO_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

eco_timed = @mkdir -p $(E)/logs $(E)/reports && start=$$(date +%s) && \
	{ $(2) > $(E)/logs/$(1).log 2>&1 || { tail -n 30 $(E)/logs/$(1).log; exit 1; }; } && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(E)/stage_times.txt

.PHONY: eco eco_gds eco_equivalence eco_clock_tree signoff_eco

# the ECO on the routed base: pins, repair, incremental routing and fill
ECO_RUN = BASE_RESULTS=$(ECO_BASE) RESULTS_DIR=$(E) REPORTS_DIR=$(E)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) $(ECO_HOOKS) $(LAYOUT_RUN) eco/eco.tcl

$(E)/eco.stamp: $(ECO_BASE)/detail_route.odb $(ECO_BASE)/pin_order.txt $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_RUN))

$(E)/detail_route.odb: $(E)/eco.stamp
	$(call eco_timed,eco,$(ECO_RUN))

$(E)/final.def $(E)/final.v $(E)/routed.v $(E)/pin_order.txt: $(E)/detail_route.odb
$(ECO_BASE)/pin_order.txt: $(ECO_BASE)/detail_route.odb

eco: $(E)/detail_route.odb $(E)/final.def

# GDS: the routed DEF streamed with the cells' layouts; the SRAMs stay black boxes
ECO_GDS_MERGE = python3 scripts/merge_gds.py --def $(E)/final.def --top $(DESIGN_TOP) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_LEF) \
	--gds $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--allow-empty 'fakeram.*' --out $(E)/final.gds

$(E)/gds.stamp: $(E)/final.def scripts/merge_gds.py FORCE
	$(call content_stamp,$(ECO_GDS_MERGE))

$(E)/final.gds: $(E)/gds.stamp
	$(call eco_timed,gds,$(ECO_GDS_MERGE))

eco_gds: $(E)/final.gds

# Equivalence of the routed ECO netlist, before fill, with the changed RTL. The base's synthesized
# netlist and hints stand for the RTL side, since the ECO changes no function.
ECO_EQUIVALENCE = rm -rf $(E)/synth_hints && cp -L $(ECO_BASE)/synth.v $(E)/synth.v && \
	cp -rL $(ECO_BASE)/synth_hints $(E)/synth_hints && \
	$(EQUIVALENCE_RUN) $(E) $(DESIGN_TOP) $(E)/routed.v $(ECO_RTL_FILES)

$(E)/equivalence.stamp: $(E)/routed.v $(ECO_BASE)/synth.v $(ECO_RTL_FILES) tools/equivalence.sh \
		scripts/drop_spares.py FORCE
	$(call content_stamp,$(ECO_EQUIVALENCE))

$(E)/equivalence.pass: $(E)/equivalence.stamp
	@rm -f $@
	$(call eco_timed,equivalence,$(ECO_EQUIVALENCE))
	@touch $@

eco_equivalence: $(E)/equivalence.pass

# clock buffers, clock gates and every clock net against the base
ECO_CLOCK_TREE = python3 scripts/compare_clock_tree.py $(ECO_BASE)/final.def $(E)/final.def --clock clk --lef $(ECO_LEF)

$(E)/clock_tree.stamp: $(ECO_BASE)/final.def $(E)/final.def scripts/compare_clock_tree.py FORCE
	$(call content_stamp,$(ECO_CLOCK_TREE))

$(E)/clock_tree.pass: $(E)/clock_tree.stamp
	@rm -f $@
	$(call eco_timed,clock_tree,$(ECO_CLOCK_TREE))
	@cat $(E)/logs/clock_tree.log
	@touch $@

eco_clock_tree: $(E)/clock_tree.pass

# every macro at its base place and orientation
ECO_MACROS = python3 scripts/compare_macros.py $(ECO_BASE)/final.def $(E)/final.def --lef $(ECO_LEF) --count 22

$(E)/macros.stamp: $(ECO_BASE)/final.def $(E)/final.def scripts/compare_macros.py FORCE
	$(call content_stamp,$(ECO_MACROS))

$(E)/macros.pass: $(E)/macros.stamp
	@rm -f $@
	$(call eco_timed,macros,$(ECO_MACROS))
	@cat $(E)/logs/macros.log
	@touch $@

.PHONY: eco_macros
eco_macros: $(E)/macros.pass

signoff_eco: $(E)/final.def $(E)/final.gds $(DESIGN_RESULTS)/final.def
	signoff run $(ECO_SIGNOFF_CONFIG)
