# The grade's starting map: the routed 1.1 GHz revision with the change, timed at the grade's period
# by the flow's own extraction, endpoints by slack and unit and the worst path of each class. The
# database is read as it stands, so that asking for the map never remakes a layout. An empty
# START_MAP_SETTINGS times the same database under the base's constraints at 909 ps, and
# START_MAP_EDGES in the environment, a list in ps, sets other slack bins.
START_MAP_RESULTS ?= $(FIX_RESULTS)
START_MAP_SETTINGS ?= $(GRADE_SETTINGS)
START_MAP_DIR ?= build/start_map
START_MAP_SECTIONS = "== register D inputs by unit" "== other endpoints" "== failing endpoints" "== worst paths" "^end of start map"

.PHONY: grade_start_map

grade_start_map:
	@test -f $(START_MAP_RESULTS)/detail_route.odb || { echo "no routed database in $(START_MAP_RESULTS)"; exit 1; }
	@mkdir -p $(START_MAP_DIR) && rm -f $(START_MAP_DIR)/start_map.rpt $(START_MAP_DIR)/start_map_paths.rpt
	@RESULTS_DIR=$(START_MAP_RESULTS) REPORTS_DIR=$(START_MAP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	  $(if $(START_MAP_SETTINGS),FLOW_SETTINGS=$(START_MAP_SETTINGS) )$(LAYOUT_RUN) grade/start_map.tcl \
	  > $(START_MAP_DIR)/start_map.log 2>&1 || { tail -n 20 $(START_MAP_DIR)/start_map.log; exit 1; }
	@for section in $(START_MAP_SECTIONS); do \
	  grep -q "$$section" $(START_MAP_DIR)/start_map.rpt 2>/dev/null || { echo "start map: no section $$section"; exit 1; }; \
	done
	@cat $(START_MAP_DIR)/start_map.rpt
