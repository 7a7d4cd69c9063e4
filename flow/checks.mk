OWN_CHECKS_OUT ?= build/ownchecks
SIM_THREADS ?= 4
export SIM_THREADS

# each check runs even when one before it fails, so that every figure is printed
own_checks_run = @status=0; \
	python3 scripts/scan_shift_sim.py --results $(or $(3),$(R)) $(1) --out $(OWN_CHECKS_OUT)/$(2)/scan || status=1; \
	python3 scripts/xprop_sim.py --results $(or $(3),$(R)) $(filter --placed,$(1)) --out $(OWN_CHECKS_OUT)/$(2)/xprop || status=1; \
	python3 scripts/check_targets.py --results $(or $(3),$(R)) $(filter --placed,$(1)) \
	  $(if $(FLOW_SETTINGS),--settings flow/settings.tcl $(FLOW_SETTINGS)) || status=1; \
	python3 scripts/check_spares.py $(or $(4),$(if $(3),--results $(ECO_BASE) --eco $(3),--results $(R) $(filter --placed,$(1)))) \
	  || status=1; \
	exit $$status

.PHONY: own_checks own_checks_placed own_checks_eco

# the chains are reordered by clock leaf after the tree
own_checks:
	$(call own_checks_run,--chains $(R)/scan_chains_cts.txt,final)

own_checks_placed: $(R)/placed.def
	$(call own_checks_run,--placed,placed)

# the ECO keeps its base's scan chains
own_checks_eco:
	$(call own_checks_run,--chains $(ECO_BASE)/scan_chains_cts.txt,eco,$(ECO_RESULTS))
