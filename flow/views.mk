VIEWS_DIR ?= build/views
VIEWS_RESULTS ?= $(DESIGN_RESULTS)
VIEWS_ECO_RESULTS ?= build/saddleback_eco
VIEWS_FIX_RESULTS ?= build/saddleback_fix
VIEWS_GRADE_RESULTS ?= build/saddleback_1250
VIEWS_CONFIG ?= $(SIGNOFF_CONFIG)
VIEWS_ECO_CONFIG ?= signoff/saddleback_eco.toml
VIEWS_FIX_CONFIG ?= signoff/saddleback_fix.toml
VIEWS_DATABASE ?= detail_route.odb
VIEW_CORNERS = SS TT FF
VIEW_SPEF_CORNERS = SS FF
VIEW_MODES = func shift

.PHONY: views views_fix views_eco view_set check_views views_timing views_top paths macro_pins

# each revision is made by the same rules in a make of its own
views:
	@$(MAKE) --no-print-directory view_set VIEW_NAME=$(DESIGN_TOP) VIEW_RESULTS=$(VIEWS_RESULTS) VIEW_CONFIG=$(VIEWS_CONFIG)

views_fix:
	@$(MAKE) --no-print-directory view_set VIEW_NAME=$(DESIGN_TOP)_fix VIEW_RESULTS=$(VIEWS_FIX_RESULTS) VIEW_CONFIG=$(VIEWS_FIX_CONFIG)

views_eco:
	@$(MAKE) --no-print-directory view_set VIEW_NAME=$(DESIGN_TOP)_eco VIEW_RESULTS=$(VIEWS_ECO_RESULTS) VIEW_CONFIG=$(VIEWS_ECO_CONFIG)

# every revision whose layout or views exist is checked, the changed revision keeps the base's
# footprint and the 1.25 GHz grade keeps the changed revision's
check_views:
	@status=0; checked=0; \
	for revision in "$(DESIGN_TOP) $(VIEWS_RESULTS)" "$(DESIGN_TOP)_fix $(VIEWS_FIX_RESULTS) --same-pins-as $(VIEWS_DIR)/$(DESIGN_TOP)" \
	    "$(DESIGN_TOP)_eco $(VIEWS_ECO_RESULTS)" \
	    "$(DESIGN_TOP)_1250 $(VIEWS_GRADE_RESULTS) --same-pins-as $(VIEWS_DIR)/$(DESIGN_TOP)_fix"; do \
	  set -- $$revision; \
	  if [ -d $(VIEWS_DIR)/$$1 ] || [ -f $$2/final.def ]; then \
	    checked=$$((checked + 1)); \
	    python3 scripts/check_views.py --views $(VIEWS_DIR)/$$1 --results $$2 --shift-out $(VIEWS_DIR)/work/$$1/scan \
	      $$3 $$4 || status=1; \
	  fi; \
	done; \
	if [ $$checked -eq 0 ]; then echo "check_views: no revision is built"; status=1; fi; \
	exit $$status

# each revision's delivered netlist, parasitics and functional SDC, timed with the kit's libraries alone
VIEWS_TIMING_NAMES ?= $(DESIGN_TOP) $(DESIGN_TOP)_fix $(DESIGN_TOP)_eco $(DESIGN_TOP)_1250

views_timing:
	@mkdir -p $(VIEWS_DIR)/work/timing; status=0; \
	for name in $(VIEWS_TIMING_NAMES); do \
	  for corner in $(VIEW_SPEF_CORNERS); do \
	    log=$(VIEWS_DIR)/work/timing/$${name}_$$corner.log; \
	    VIEW_DIR=$(VIEWS_DIR)/$$name VIEW_CORNER=$$corner DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	      sta -no_init -exit flow/views_sta.tcl > $$log 2>&1 && grep -q "^end of checks" $$log || status=1; \
	    echo "$$name $$corner: $$(grep -h '^setup\|^hold' $$log | tr '\n' ' ')"; \
	    sed -n '/^checks of the constraints/,/^end of checks/p' $$log | sed '1d;$$d' > $$log.checks; \
	    if [ -s $$log.checks ]; then cat $$log.checks; status=1; fi; \
	  done; \
	done; \
	exit $$status

# A top of one instance of the block, timed against each level's timing models at every corner, at
# the clocks and port budgets of the level's limits and with the constraints that the views give a
# top. The block's own figures are printed beside where views_timing has run.
VIEWS_TOP_NAMES ?= $(VIEWS_TIMING_NAMES)

views_top:
	@status=0; \
	for name in $(VIEWS_TOP_NAMES); do \
	  python3 scripts/views_top.py --name $$name --views $(VIEWS_DIR)/$$name --limits signoff/$$name.limits.toml \
	    --work $(VIEWS_DIR)/work/top/$$name --platform $(PLATFORM_DIR) --block-timing $(VIEWS_DIR)/work/timing \
	    --corners $(VIEW_CORNERS) || status=1; \
	done; \
	exit $$status

# Slew at every macro input pin at SS, against the macros' range (the last index of their tables
# and their default_max_transition), which the timer does not count at input pins. Every revision
# that ships is held to it, and release 1.2's base, rebuilt unchanged, is not.
MACRO_PIN_NAMES ?= $(DESIGN_TOP)_fix $(DESIGN_TOP)_eco $(DESIGN_TOP)_1250
MACRO_PIN_SLEW_LIMIT = 227

macro_pins:
	@mkdir -p $(VIEWS_DIR)/work/macro_pins; status=0; \
	for name in $(MACRO_PIN_NAMES); do \
	  log=$(VIEWS_DIR)/work/macro_pins/$$name.log; \
	  VIEW_DIR=$(VIEWS_DIR)/$$name VIEW_CORNER=SS DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_PIN_SLEW_LIMIT=$(MACRO_PIN_SLEW_LIMIT) sta -no_init -exit flow/macro_pin_slews.tcl > $$log 2>&1 \
	    && grep -q "^end of macro pins" $$log || { echo "$$name: the macro pin read did not finish"; status=1; }; \
	  echo "$$name: $$(grep -h '^macro input pins' $$log)"; \
	  sed -n '/^ten worst/,/^macro input pins/p' $$log | sed '1d;$$d' | head -n 3; \
	  grep -q "above the limit 0$$" $$log || { echo "FAIL $$name: macro input pins above $(MACRO_PIN_SLEW_LIMIT) ps"; status=1; }; \
	done; \
	exit $$status

# worst paths, arbiter paths and transpose read paths of each revision, mode and corner, four
# sessions side by side
PATHS_DIR ?= build/paths
PATHS_JOBS ?= 4

paths:
	@for name in $(VIEWS_TIMING_NAMES); do mkdir -p $(PATHS_DIR)/$$name; \
	  for mode in $(VIEW_MODES); do for corner in $(VIEW_SPEF_CORNERS); do echo "$$name $$mode $$corner"; done; done; \
	done | xargs -P $(PATHS_JOBS) -L 1 sh -c 'VIEW_DIR=$(VIEWS_DIR)/$$0 VIEW_MODE=$$1 VIEW_CORNER=$$2 DESIGN_TOP=$(DESIGN_TOP) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PATHS_DIR=$(PATHS_DIR)/$$0 sta -no_init -exit flow/paths.tcl > $(PATHS_DIR)/$$0/$${1}_$$2.log 2>&1 \
	  && grep -q "^end of paths" $(PATHS_DIR)/$$0/$${1}_$$2.log && echo "$$0 $$1 $$2: $$(grep -h "^setup\|^hold" $(PATHS_DIR)/$$0/$${1}_$$2.log | tr "\n" " ")"'

ifdef VIEW_NAME
V := $(VIEWS_DIR)/$(VIEW_NAME)
W := $(VIEWS_DIR)/work/$(VIEW_NAME)
VIEW_DB := $(VIEW_RESULTS)/$(VIEWS_DATABASE)
VIEW_COMMON = flow/views.tcl flow/settings.tcl flow/checks.tcl flow/libraries.tcl
VIEW_COPIES = $(V)/$(DESIGN_TOP).gds $(V)/$(DESIGN_TOP).v $(V)/$(DESIGN_TOP)_power.v
VIEW_FILES = $(VIEW_COPIES) $(V)/$(DESIGN_TOP).lef $(V)/pin_order.txt $(V)/$(DESIGN_TOP)_scan.txt \
	$(V)/$(DESIGN_TOP)_top.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(V)/$(DESIGN_TOP)_$(corner).lib) \
	$(foreach corner,$(VIEW_SPEF_CORNERS),$(V)/$(DESIGN_TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(V)/$(DESIGN_TOP)_$(mode).sdc)

# stamps, parasitics and constraints in the work folder are kept between calls
.SECONDARY:

view_set: $(VIEW_FILES)
	@du -sh $(VIEW_FILES)

# the SDC files of a mode, as the sign-off configuration names them
mode_sdc = $(or $(shell python3 -c 'import sys, tomllib; \
	modes = [mode for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", []) if mode["name"] == sys.argv[2]]; \
	print(" ".join(modes[0]["sdc"]) if len(modes) == 1 and "vars" not in modes[0] else "")' $(VIEW_CONFIG) $(1) 2>/dev/null), \
	$(error $(VIEW_CONFIG) cannot be read or gives no SDC without variables for mode $(1)))

view_timed = @mkdir -p $(W)/logs && start=$$(date +%s) && \
	{ $(2) > $(W)/logs/$(1).log 2>&1 || { tail -n 30 $(W)/logs/$(1).log; exit 1; }; } && \
	echo "$(VIEW_NAME) $(1) $$(( $$(date +%s) - start )) s" >> $(W)/view_times.txt

view_session = RESULTS_DIR=$(VIEW_RESULTS) REPORTS_DIR=$(W) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	VIEW_DATABASE=$(VIEW_DB) $(2) $(LAYOUT_RUN) flow/$(1).tcl

# the routed database's netlists have no rule of their own
$(VIEW_RESULTS)/final_power.v: $(VIEW_DB)

# layout and netlists, copied as the revision wrote them
$(W)/final%.stamp: $(VIEW_RESULTS)/final% FORCE
	$(call content_stamp,copy)

$(VIEW_COPIES): $(V)/$(DESIGN_TOP)%: $(W)/final%.stamp
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/final$* $@

# constraints that a top sources for its instances of the block
$(V)/$(DESIGN_TOP)_top.sdc: constraints/top.sdc
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(W)/abstract.stamp: $(VIEW_DB) flow/views_abstract.tcl $(VIEW_COMMON) FORCE
	$(call content_stamp,views_abstract $(PLATFORM_DIR))

$(V)/$(DESIGN_TOP).lef: $(W)/abstract.stamp
	@mkdir -p $(@D)
	$(call view_timed,abstract,$(call view_session,views_abstract,VIEW_OUT=$@))

# pin order from the routed DEF
$(W)/pins.stamp: $(VIEW_RESULTS)/final.def flow/views_pins.tcl FORCE
	$(call content_stamp,views_pins)

$(V)/pin_order.txt: $(W)/pins.stamp
	@mkdir -p $(@D)
	$(call view_timed,pins,tclsh flow/views_pins.tcl $(VIEW_RESULTS)/final.def $@)

# scan chains traced in the routed DEF, with the shift period of the mode's constraints
$(W)/scan.stamp: $(VIEW_RESULTS)/final.def $(W)/shift_source.sdc scripts/scan_chain_view.py FORCE
	$(call content_stamp,scan_chain_view $(VIEW_NAME))

$(V)/$(DESIGN_TOP)_scan.txt: $(W)/scan.stamp
	@mkdir -p $(@D)
	$(call view_timed,scan,python3 scripts/scan_chain_view.py --def $(VIEW_RESULTS)/final.def --revision $(VIEW_NAME) \
		--sdc $(W)/shift_source.sdc $(if $(wildcard $(VIEW_RESULTS)/fix_map.txt),--map $(VIEW_RESULTS)/fix_map.txt) --out $@)

# Constraints are copied at every call with the files that they source written inline, and a copy
# is rewritten only when its text changes. The timing model's copy has no driving cells. Both
# still name the sign-off command's helper and stay in the work folder.
$(W)/%_source.sdc: FORCE
	@tclsh flow/views_constraints.tcl $@ keep $(call mode_sdc,$*)

$(W)/func_model.sdc: FORCE
	@tclsh flow/views_constraints.tcl $@ drop $(call mode_sdc,func)

# The delivered constraints are read on the routed database with its parasitics and written out
# again, so that every port budget stands as a number against a register's clock pin and the
# view needs no other file.
$(W)/sdc_%.stamp: $(VIEW_DB) $(W)/%_source.sdc $(foreach corner,$(VIEW_SPEF_CORNERS),$(W)/rc_$(corner).spef) \
		flow/views_sdc.tcl $(VIEW_COMMON) FORCE
	$(call content_stamp,views_sdc $* $(PLATFORM_DIR))

$(foreach mode,$(VIEW_MODES),$(V)/$(DESIGN_TOP)_$(mode).sdc): $(V)/$(DESIGN_TOP)_%.sdc: $(W)/sdc_%.stamp
	@mkdir -p $(@D)
	$(call view_timed,sdc_$*,$(call view_session,views_sdc,VIEW_MODE=$* VIEW_SDC=$(W)/$*_source.sdc \
		VIEW_SPEF_SS=$(W)/rc_SS.spef VIEW_SPEF_FF=$(W)/rc_FF.spef VIEW_OUT=$@))

# parasitics of each corner, of which the slow and fast ones are views
$(W)/spef_%.stamp: $(VIEW_DB) flow/views_spef.tcl $(VIEW_COMMON) FORCE
	$(call content_stamp,views_spef $* $(PLATFORM_DIR))

$(W)/rc_%.spef: $(W)/spef_%.stamp
	$(call view_timed,spef_$*,$(call view_session,views_spef,VIEW_CORNER=$* VIEW_OUT=$@))

$(V)/$(DESIGN_TOP)_%.spef: $(W)/rc_%.spef
	@mkdir -p $(@D)
	cp $< $@

# timing models of the functional mode, one corner a session
$(W)/model_%.stamp: $(VIEW_DB) $(W)/rc_%.spef $(W)/func_model.sdc flow/views_model.tcl $(VIEW_COMMON) FORCE
	$(call content_stamp,views_model $* $(PLATFORM_DIR))

$(V)/$(DESIGN_TOP)_%.lib: $(W)/model_%.stamp
	@mkdir -p $(@D)
	$(call view_timed,model_$*,$(call view_session,views_model,VIEW_CORNER=$* VIEW_SPEF=$(W)/rc_$*.spef \
		VIEW_SDC=$(W)/func_model.sdc VIEW_OUT=$@))
endif
