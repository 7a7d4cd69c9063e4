SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include eco/eco.mk

SIGNOFF_CONFIG ?= signoff/saddleback.toml
MODEL_DIR = build/model

.PHONY: cases model-test model bench mutants ci signoff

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

# what CI runs
ci: model-test bench ci_flow own_checks_placed

# both revisions to GDS, the whole sign-off of each and the own checks; every step runs even when
# one before it fails, so that every figure is printed
signoff: layout eco_gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco_clock_tree eco_equivalence || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own_checks own_checks_eco || status=1; \
	exit $$status
