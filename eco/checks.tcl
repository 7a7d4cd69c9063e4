proc logic_cell {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc base_placement {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[logic_cell $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# worst setup slack of each port group at each corner
proc report_port_paths {file corners} {
  set report [open $file w]
  puts $report "ports corner setup_slack_ps"
  foreach {name from to} {
    sao_out {} {sao_valid sao_data[*] sao_tag[*]}
    sao_in sao_ready {}
    dec_in {dec_valid dec_data[*] dec_side[*]} {}
    dec_out {} dec_ready
  } {
    foreach corner $corners {
      set args [list -path_delay max -corner $corner]
      if {[llength $from]} {
        lappend args -from [get_ports $from]
      } else {
        lappend args -to [get_ports $to]
      }
      set path [lindex [find_timing_paths {*}$args] 0]
      puts $report [format "%s %s %.1f" $name $corner [get_property $path slack]]
    }
  }
  close $report
}

# cells added, resized, moved or removed against the base; a cell that was resized and moved
# counts under both, as the sign-off figures count it
proc changed_cells {block base_cells} {
  set changed [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $base_cells $name]} {
      dict set changed $name added
      continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changed $name resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict lappend changed $name moved
    }
  }
  dict for {name place} $base_cells {
    if {![dict exists $seen $name]} {
      dict set changed $name removed
    }
  }
  return $changed
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc report_changes {file block base_cells} {
  set changed [changed_cells $block $base_cells]
  set counts {added 0 resized 0 moved 0 removed 0}
  dict for {name kinds} $changed {
    foreach kind $kinds {
      dict incr counts $kind
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set report [open $file w]
  dict for {kind count} $counts {
    puts $report "cells_$kind $count"
  }
  puts $report "cells_changed $total"
  puts $report "instances_changed [dict size $changed]"
  dict for {name kinds} $changed {
    puts $report "[join $kinds +] $name"
  }
  close $report
  puts "changes: $counts, $total in all, on [dict size $changed] instances"
  return $total
}

proc write_pin_order {base_file file ports pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [open $base_file]
  set lines [split [string trim [read $input]] \n]
  close $input
  set output [open $file w]
  puts $output [lindex $lines 0]
  foreach line [lrange $lines 1 end] {
    if {![string match $pattern [lindex $line 2]]} {
      puts $output $line
    }
  }
  set index 0
  foreach port $ports {
    set bpin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    puts $output [format "north %d %s %s %.3f %.3f" $index $port $layer \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr index
  }
  close $output
}

# The locked port entries name the SAO and decoder ports first, so sign-off holds them to the
# base's budgets; the ECO's own budgets are held here, on the constraints as read.
proc check_port_budget {port direction least} {
  sta::redirect_string_begin
  if {$direction eq "output"} {
    report_checks -path_delay max -to [get_ports $port] -format full
  } else {
    report_checks -path_delay max -from [get_ports $port] -format full
  }
  set text [sta::redirect_string_end]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s.*$direction external delay\\s*$" $text -> delay]} {
    error "no $direction external delay on $port"
  }
  if {abs($delay) < $least} {
    error "$port has $direction delay [expr {abs($delay)}] ps, under the ECO's budget of $least ps"
  }
  puts "$port $direction delay [expr {abs($delay)}] ps, budget $least ps"
}
