source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
set timing_corners {SS FF}
source flow/libraries.tcl
read_db $results_dir/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_tree_constraints $sdc_func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DHL* DLL* ICG*}
unset_dont_use $hold_cells

set_routing_layers -signal $global_route_layers -clock $global_route_layers
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -congestion_report_file $reports_dir/global_route_congestion.rpt

# repair on the global routes, then route again around the new cells
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $reports_dir/global_route_congestion.rpt

# ASAP7's technology LEF states no antenna rules, so this finds nothing unless the kit changes
set antenna_count [check_antennas -report_file $reports_dir/global_route_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports_dir/global_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/global_route_hold_paths.rpt
report_corner_slacks $reports_dir/global_route_timing.rpt $timing_corners
report_design_area > $reports_dir/global_route_area.rpt

# detailed routing is worth its time only on a layout that nearly meets setup
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -$route_setup_limit} {
  error "setup misses by [format %.1f [expr {-$setup_slack}]] ps on the global routes"
}

write_db $results_dir/global_route.odb
