# the flow scripts of the installed open flow, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8

SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl
SYNTH_UNITS_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth_units.tcl
LAYOUT_RUN = laypnr -exit
LAYOUT_HOOKS = POST_DETAIL_ROUTE_TCL=tools/post_route.tcl
EQUIVALENCE_RUN = PLATFORM_DIR=$(PLATFORM_DIR) EQUIVALENCE_THREADS=$(FLOW_THREADS) tools/equivalence.sh
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1) $(shell laypnr -version 2>&1 | tail -n 1) \
                 $(shell eqcheck --version 2>&1 | head -n 1)
