proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
    error "$file names objects that do not exist or sets nothing"
  }
}

proc check_constraints {report} {
  with_output_to_variable text { check_setup -verbose }
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup found unclocked registers, unconstrained endpoints or missing port delays (see $report)"
  }
}

proc check_supplies_floorplan {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}

proc check_supplies {} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins are unconnected, such as [lrange $open_pins 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro $name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {($lx - [$core xMin]) % $site_width || ($ly - [$core yMin]) % $row_height} {
      error "macro $name is off the placement grid"
    }
    foreach {other olx oly oux ouy} $boxes {
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $lx $ly $ux $uy
  }
}

proc corner_slack {side corner} {
  with_output_to_variable text { report_checks -path_delay $side -corner $corner -format end -digits 1 }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> required actual slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc report_corner_slacks {file corners} {
  set report [open $file w]
  puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach corner $corners {
    puts $report "${corner}_setup_wns_ps [corner_slack max $corner]"
    puts $report "${corner}_hold_wns_ps [corner_slack min $corner]"
  }
  close $report
}

# Behind the tree the port budgets count from the mean arrival, so the constraints are read again.
# The flow repairs hold with scan_en free, because the chains join QN to SI without logic and
# shift mode has no session of its own before sign-off.
proc read_tree_constraints {file} {
  set ::clock_tree_built 1
  read_sdc $file
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# arrivals at the register clock pins of each clock and corner, from the sign-off helper that the
# constraints source, then at the clock pin of each macro
proc report_clock_arrivals {file} {
  set report [open $file w]
  puts $report "clock corner registers min_ps mean_ps max_ps skew_ps"
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%s %s %d %.1f %.1f %.1f %.1f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  puts $report "macro arrival_ps slew_ps"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/clk]
      puts $report [format "%s %.1f %.1f" [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
  }
  close $report
}
