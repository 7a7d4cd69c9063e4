SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include eco/fix.mk
include eco/eco.mk
include grade/grade.mk

SIGNOFF_CONFIG ?= signoff/saddleback.toml
MODEL_DIR = build/model

.PHONY: cases model-test model bench bench_fix mutants mutant-proofs ci signoff

# reference model and test cases
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q tests/model

# protocol models, outside CI
MURPHI_MODELS = transpose spill_fill

$(MODEL_DIR)/%: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads 4 --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

model: $(addprefix $(MODEL_DIR)/,$(MURPHI_MODELS))
	@for name in $(MURPHI_MODELS); do \
	  echo "model $$name"; \
	  $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  tail -n 4 $(MODEL_DIR)/$$name.log; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log && [ $$status -eq 0 ] || exit 1; \
	done

# testbench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants

# the changed RTL's testbench and coverage, on the patched copy
bench_fix: fix_source
	signoff run $(FIX_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 8 --out build/signoff/bench_fix

# equivalence proofs of surviving mutants, outside CI
mutant-proofs:
	python3 tests/mutants/prove_equivalent.py

# what CI runs
ci: model-test bench bench_fix ci_flow own_checks_placed fix_ci_flow own_checks_fix_placed grade_ci_flow \
	own_checks_grade_placed

# The four levels to GDS and their views, then three lanes side by side: the base's whole sign-off
# followed by the ECO's, the changed revision's whole sign-off started later and followed by the
# 1.25 GHz grade's, and every own check. At most two whole sign-offs run at a time. Every step runs even
# when one before it fails, so that every figure is printed. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=
# The second whole run starts this long after the first, so that the timing and power steps of
# the two runs, which take the most memory, do not overlap. Together they once ran out of 47 GB.
SIGNOFF_STAGGER ?= 600
SIGNOFF_LOGS ?= build/signoff_logs

signoff_step = start=$$(date +%s); $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; step_status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$step_status" >> $(SIGNOFF_LOGS)/times.txt; \
	grep -h "^SIGNOFF\|^FAIL\|^ERROR" $(SIGNOFF_LOGS)/$(1).log; [ $$step_status -eq 0 ]

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(call signoff_step,layout,$(MAKE) --no-print-directory layout check_base fix fix_gds eco eco_gds grade views views_fix \
	  views_eco views_grade) || status=1; \
	( lane=0; \
	  $(call signoff_step,signoff_base,signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)) || lane=1; \
	  $(call signoff_step,signoff_eco,signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)) || lane=1; \
	  exit $$lane ) & base=$$!; \
	( sleep $(SIGNOFF_STAGGER); lane=0; \
	  $(call signoff_step,signoff_fix,signoff run $(FIX_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)) || lane=1; \
	  $(call signoff_step,signoff_grade,signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)) || lane=1; \
	  exit $$lane ) & fixed=$$!; \
	( lane=0; \
	  $(call signoff_step,own_checks,$(MAKE) --no-print-directory own_checks SIM_THREADS=2) || lane=1; \
	  $(call signoff_step,fix_checks,$(MAKE) --no-print-directory fix_equivalence) || lane=1; \
	  $(call signoff_step,own_checks_fix,$(MAKE) --no-print-directory own_checks_fix SIM_THREADS=2) || lane=1; \
	  $(call signoff_step,eco_checks,$(MAKE) --no-print-directory eco_clock_tree eco_macros eco_equivalence) || lane=1; \
	  $(call signoff_step,own_checks_eco,$(MAKE) --no-print-directory own_checks_eco SIM_THREADS=2) || lane=1; \
	  $(call signoff_step,grade_checks,$(MAKE) --no-print-directory grade_equivalence) || lane=1; \
	  $(call signoff_step,own_checks_grade,$(MAKE) --no-print-directory own_checks_grade SIM_THREADS=2) || lane=1; \
	  $(call signoff_step,check_views,$(MAKE) --no-print-directory check_views macro_pins) || lane=1; \
	  $(call signoff_step,views_timing,$(MAKE) --no-print-directory views_timing) || lane=1; \
	  $(call signoff_step,views_top,$(MAKE) --no-print-directory views_top) || lane=1; \
	  exit $$lane ) & own=$$!; \
	wait $$base || status=1; wait $$fixed || status=1; wait $$own || status=1; \
	cat $(SIGNOFF_LOGS)/times.txt; \
	exit $$status
