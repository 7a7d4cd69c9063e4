source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
source flow/libraries.tcl
read_db $results_dir/global_place.odb
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DHL* DLL* ICG*}

# setup repair by sizing and buffering alone, so that logic and pins keep their form
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# scan enable tree
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [expr {[llength [$scan_enable getITerms]]}]
if {$loads > $max_fanout} {
  error "scan_en drives $loads pins straight from its port"
}

estimate_parasitics -placement
check_constraints $reports_dir/detail_place_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports_dir/detail_place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/detail_place_hold_paths.rpt
set timing [open $reports_dir/detail_place_timing.rpt w]
puts $timing [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $timing [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $timing [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $timing [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $timing
report_design_area > $reports_dir/detail_place_area.rpt

# instances by threshold voltage
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $reports_dir/detail_place_vt.rpt w]
puts $report "instances $cells"
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts $report [format "%s %d %.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $report
if {[dict get $counts SL] > $max_slvt_share * $cells} {
  error "[dict get $counts SL] of $cells instances are SLVT"
}

write_db $results_dir/detail_place.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
