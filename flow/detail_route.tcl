source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
set timing_corners {SS FF}
source flow/libraries.tcl
read_db $results_dir/global_route.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_tree_constraints $sdc_func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DHL* DLL* ICG*}
unset_dont_use $hold_cells

detailed_route -output_drc $reports_dir/detail_route_drc.rpt -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# fill every row; the fillers carry rails alone, so the routes stand
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies
drt::check_drc -output_file $reports_dir/final_drc.rpt

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $results_dir/detail_route.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_power.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/final_hold_paths.rpt
report_corner_slacks $reports_dir/final_timing.rpt $timing_corners
report_clock_arrivals $reports_dir/final_clocks.rpt
report_clock_skew > $reports_dir/final_skew.rpt
report_design_area > $reports_dir/final_area.rpt
set markers [open $reports_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
set report [open $reports_dir/final_drc_count.rpt w]
puts $report "router_violations $violations"
close $report
