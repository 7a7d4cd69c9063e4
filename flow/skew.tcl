# earliest and latest register of the core clock, where their tree paths part, and what the
# spread costs the paths that start or end on their leaves
source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
# one corner a session, so that every arrival below is that corner's
set timing_corners [list $::env(SKEW_CORNER)]
source flow/libraries.tcl
read_db $results_dir/detail_route.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_tree_constraints $sdc_func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set report [open $reports_dir/skew_read_[lindex $timing_corners 0].rpt w]

# tree path of a clock pin, root first: each buffer or gate and the arrival at its input
proc tree_path {pin_name} {
  set block [ord::get_db_block]
  set parts [split $pin_name /]
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  set iterm [$inst findITerm [lindex $parts end]]
  set path {}
  while {1} {
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    set path [linsert $path 0 [list [$iterm getName /] [$net getName] $arrival]]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set iterm [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $path
}

foreach corner $timing_corners {
  set sinks [lindex [dict values [::clock_arrival::sinks clk]] 0]
  set order [lsort -real -stride 2 -index 1 $sinks]
  lassign [lrange $order 0 1] early_pin early_time
  lassign [lrange $order end-1 end] late_pin late_time
  set early_pin [get_full_name $early_pin]
  set late_pin [get_full_name $late_pin]
  puts $report [format "corner %s registers %d spread_ps %.1f" $corner [dict size $sinks] [expr {$late_time - $early_time}]]
  foreach {label pin time} [list early $early_pin $early_time late $late_pin $late_time] {
    puts $report [format "%s %s %.1f" $label $pin $time]
  }

  set early_path [tree_path $early_pin]
  set late_path [tree_path $late_pin]
  set common 0
  while {$common < min([llength $early_path], [llength $late_path]) &&
         [lindex $early_path $common 1] eq [lindex $late_path $common 1]} {
    incr common
  }
  puts $report "common nets $common, last [lindex $early_path [expr {$common - 1}] 1]"
  foreach {label path} [list early $early_path late $late_path] {
    puts $report "$label path after the split"
    foreach stage [lrange $path [expr {$common - 1}] end] {
      lassign $stage pin net arrival
      set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
      set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
      set box [expr {$inst eq "NULL" ? "" : [$inst getBBox]}]
      set place [expr {$inst eq "NULL" ? "-" : [format "%.1f,%.1f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]}]
      puts $report [format "  %-60s %-24s %-14s %7.1f" $pin $master $place $arrival]
    }
  }

  # slack of the paths that start or end on the two leaves
  foreach {label path} [list early $early_path late $late_path] {
    set leaf [lindex $path end 1]
    set pins [lmap iterm [[$block findNet $leaf] getITerms] {expr {[$iterm isInputSignal] ? [get_pins [$iterm getName /]] : [continue]}}]
    set flops [lmap pin $pins {get_cells -of_objects $pin}]
    set setup_to [get_property [lindex [find_timing_paths -path_delay max -to $flops] 0] slack]
    set setup_from [get_property [lindex [find_timing_paths -path_delay max -from $flops] 0] slack]
    set hold_to [get_property [lindex [find_timing_paths -path_delay min -to $flops] 0] slack]
    puts $report [format "%s leaf %s sinks %d setup_to %.1f setup_from %.1f hold_to %.1f" $label $leaf [llength $flops] $setup_to $setup_from $hold_to]
  }
}
close $report

# the clock paths of the worst setup and hold paths show what skew the critical paths carry
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $reports_dir/skew_read_[lindex $timing_corners 0]_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports_dir/skew_read_[lindex $timing_corners 0]_hold.rpt
