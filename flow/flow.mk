DESIGN_TOP ?= saddleback
DESIGN_RESULTS ?= build/saddleback
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# A speed grade lays out other RTL under its own functional constraints and settings file.
SYNTH_RTL_FILES ?= $(RTL_FILES)
FLOW_SDC ?= constraints/func.sdc
FLOW_SETTINGS ?=
SIGNOFF_CONFIG ?= signoff/saddleback.toml
SIGNOFF_EARLY_OUT ?= build/signoff/saddleback.early
LAYOUT_PICTURE ?= doc/layout.png
LAYOUT_PICTURE_RESULTS ?= build/saddleback_fix

R := $(DESIGN_RESULTS)
FLOW_COMMON = flow/settings.tcl $(FLOW_SETTINGS) flow/checks.tcl flow/libraries.tcl $(FLOW_SDC)
LAYOUT_STAGES = floorplan power_grid taps scan_swap spares global_place detail_place cts global_route detail_route
SRAM_MASTERS = fakeram_256x128 fakeram7_256x32 fakeram_256x64
CELL_VTS = R L SL

# a stamp holds the hash of a stage's inputs and command and is rewritten only when that hash
# changes, so a stage is redone when the content of its inputs changes and never for a date alone.
content_stamp = @mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^); echo '$(1) $(TOOL_VERSIONS)'; } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

timed = @mkdir -p $(R)/logs $(R)/reports && start=$$(date +%s) && \
	{ $(2) > $(R)/logs/$(1).log 2>&1 || { tail -n 30 $(R)/logs/$(1).log; exit 1; }; } && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(R)/stage_times.txt

layout_stage = RESULTS_DIR=$(R) REPORTS_DIR=$(R)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS) )$(LAYOUT_HOOKS) $(LAYOUT_RUN) flow/$(1).tcl

.PHONY: synth synth_units floorplan power_grid taps scan_swap spares global_place detail_place placed equivalence \
	early_signoff check_floorplan skew_read layout_picture ci_flow cts global_route detail_route routed gds layout FORCE

synth: $(R)/synth.v
$(LAYOUT_STAGES): %: $(R)/%.odb
placed: $(R)/detail_place.odb

# synthesis
$(R)/synth.stamp: $(SYNTH_RTL_FILES) tools/synth.tcl $(FLOW_SDC) FORCE
	$(call content_stamp,$(SYNTH_RUN) $(DESIGN_TOP) $(SYNTH_RTL_FILES))

$(R)/synth.v: $(R)/synth.stamp
	$(call timed,synth,$(SYNTH_RUN) $(R) $(DESIGN_TOP) $(FLOW_SDC) $(SYNTH_RTL_FILES))

# cells by unit, for the size table of the specification
synth_units:
	@mkdir -p build/units
	$(SYNTH_UNITS_RUN) build/units $(DESIGN_TOP) constraints/func.sdc $(RTL_FILES) > build/units/synth.log 2>&1
	@grep -A4 "^=== " build/units/units_cells.rpt | grep "^===\|cells$$"

# layout stages
$(R)/floorplan.stamp: $(R)/synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,floorplan))

$(R)/power_grid.stamp: $(R)/floorplan.odb flow/power_grid.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,power_grid))

$(R)/taps.stamp: $(R)/power_grid.odb flow/taps.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,taps))

$(R)/scan_swap.stamp: $(R)/taps.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,scan_swap))

$(R)/spares.stamp: $(R)/scan_swap.odb flow/spares.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,spares))

$(R)/global_place.stamp: $(R)/spares.odb flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,global_place))

$(R)/detail_place.stamp: $(R)/global_place.odb flow/detail_place.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,detail_place))

$(R)/cts.stamp: $(R)/detail_place.odb flow/cts.tcl flow/macro_drivers.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,cts))

$(R)/global_route.stamp: $(R)/cts.odb flow/global_route.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,global_route))

$(R)/detail_route.stamp: $(R)/global_route.odb flow/detail_route.tcl tools/post_route.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(call layout_stage,detail_route))

$(R)/%.odb: $(R)/%.stamp
	$(call timed,$*,$(call layout_stage,$*))

$(R)/placed.def $(R)/placed.v: $(R)/detail_place.odb
$(R)/final.def $(R)/final.v: $(R)/detail_route.odb
$(R)/scan_chains_cts.txt: $(R)/cts.odb

# GDS: the routed DEF streamed with the cells' layouts; the SRAMs have no layout and stay black boxes
GDS_MERGE = python3 scripts/merge_gds.py --def $(R)/final.def --top $(DESIGN_TOP) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	      $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	--gds $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--allow-empty 'fakeram.*' --out $(R)/final.gds

$(R)/gds.stamp: $(R)/final.def scripts/merge_gds.py FORCE
	$(call content_stamp,$(GDS_MERGE))

$(R)/final.gds: $(R)/gds.stamp
	$(call timed,gds,$(GDS_MERGE))

routed: $(R)/detail_route.odb
gds: $(R)/final.gds
layout: $(R)/final.def $(R)/final.gds

# equivalence of the placed netlist with the RTL, scan held off
$(R)/equivalence.stamp: $(R)/placed.v $(SYNTH_RTL_FILES) tools/equivalence.sh scripts/drop_spares.py FORCE
	$(call content_stamp,$(EQUIVALENCE_RUN))

$(R)/equivalence.pass: $(R)/equivalence.stamp
	$(call timed,equivalence,$(EQUIVALENCE_RUN) $(R) $(DESIGN_TOP) $(R)/placed.v $(SYNTH_RTL_FILES))
	@touch $@

equivalence: $(R)/equivalence.pass

# constraints and taps on the placed design
early_signoff: $(R)/placed.def
	$(call timed,early_signoff,signoff run $(SIGNOFF_CONFIG) --early $(R)/placed.def --out $(SIGNOFF_EARLY_OUT) -j $(FLOW_THREADS))
	@grep -h "^SIGNOFF" $(R)/logs/early_signoff.log

check_floorplan: $(R)/placed.def
	python3 scripts/check_floorplan.py --results $(R) --settings flow/settings.tcl $(FLOW_SETTINGS)

# Pictures are drawn from the routed DEF as it stands, so that asking for one never remakes a
# layout. Cells are coloured by unit and the routing is left out.
PICTURE_RUN = $(or $(PYTHON_EXE),python3) flow/picture.py \
	--lef $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	      $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_PICTURE ?= doc/eco_pins.png

# the clock read of the routed base: the earliest and latest registers and their leaves, one corner
# a session
skew_read: $(R)/detail_route.odb
	@for corner in SS FF; do \
	  SKEW_CORNER=$$corner $(call layout_stage,skew) > $(R)/logs/skew_$$corner.log 2>&1 || { tail -n 20 $(R)/logs/skew_$$corner.log; exit 1; }; \
	  cat $(R)/reports/skew_read_$$corner.rpt; \
	done

layout_picture:
	$(PICTURE_RUN) --def $(LAYOUT_PICTURE_RESULTS)/final.def \
	  $(if $(wildcard $(LAYOUT_PICTURE_RESULTS)/fix_map.txt),--used $(LAYOUT_PICTURE_RESULTS)/fix_map.txt) --out $(LAYOUT_PICTURE)

# the ECO's SAO pins on the north edge and the output stage below them
.PHONY: eco_picture
eco_picture:
	$(PICTURE_RUN) --def $(ECO_RESULTS)/final.def --around sao_ --width 1200 --out $(ECO_PICTURE)

ci_flow:
	@rm -f $(R)/stage_times.txt
	$(MAKE) --no-print-directory placed
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early_signoff
	@cat $(R)/stage_times.txt
