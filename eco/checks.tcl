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

# cells on the paths of the moved and re-budgeted ports
proc register_or_macro {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

# The trace stops at the first register, clock gate or macro. Loads of the traced nets that lie on
# no such path are returned apart, as side loads.
proc trace_port_cells {block ports direction} {
  set cells [dict create]
  set nets [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] 1
      if {[register_or_macro $inst]} continue
      foreach pin [$inst getITerms] {
        if {$direction eq "back" ? [$pin isInputSignal] : [$pin isOutputSignal]} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
  set loads [dict create]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $cells [[$iterm getInst] getName]]} {
        dict set loads [[$iterm getInst] getName] 1
      }
    }
  }
  return [list [dict keys $cells] [dict keys $loads]]
}

proc port_path_cells {block} {
  set groups [dict create]
  foreach {group prefix io direction} {sao_out sao_ OUTPUT back sao_in sao_ INPUT forward dec_in dec_ INPUT forward} {
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[string match $prefix* [$bterm getName]] && [$bterm getIoType] eq $io} {
        lappend ports [$bterm getName]
      }
    }
    dict set groups $group [trace_port_cells $block $ports $direction]
    puts "$group: [llength $ports] ports, [llength [lindex [dict get $groups $group] 0]] cells on their paths"
  }
  return $groups
}

proc report_port_cells {file groups} {
  set report [open $file w]
  dict for {group lists} $groups {
    lassign $lists cells loads
    foreach name $cells {
      puts $report "$group $name"
    }
    foreach name $loads {
      puts $report "${group}_load $name"
    }
  }
  close $report
}

# dont_touch on the free cells off the port paths, which the caller releases
proc hold_other_cells {block groups} {
  set free [dict create]
  dict for {group lists} $groups {
    foreach name [lindex $lists 0] {
      dict set free $name 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[logic_cell $inst] && ![$inst isDoNotTouch] && ![dict exists $free [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "cells held for the port repair: [llength $held]"
  return $held
}

# dont_touch cells and nets, by master and place, and by pins and wire length
proc net_signature {net} {
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  set wire [$net getWire]
  list $pins [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

proc held_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      dict set nets [$net getName] [net_signature $net]
    }
  }
  return [list $cells $nets]
}

# The port cells beside the moved pins are the only held cells that may move.
proc check_held_state {block before movable} {
  lassign $before cells nets
  lassign [held_state $block] cells_now nets_now
  set faults {}
  dict for {name place} $cells {
    if {![dict exists $cells_now $name]} {
      set inst [$block findInst $name]
      lappend faults "cell $name [expr {$inst eq "NULL" ? "removed" : "released"}]"
      continue
    }
    set now [dict get $cells_now $name]
    if {[lindex $now 0] ne [lindex $place 0]} {
      lappend faults "cell $name resized from [lindex $place 0] to [lindex $now 0]"
    } elseif {$now ne $place && $name ni $movable} {
      lappend faults "cell $name moved"
    }
  }
  dict for {name place} $cells_now {
    if {![dict exists $cells $name]} {
      lappend faults "cell $name left marked"
    }
  }
  dict for {name signature} $nets {
    if {![dict exists $nets_now $name]} {
      lappend faults "net $name removed or released"
    } elseif {[lindex [dict get $nets_now $name] 0] ne [lindex $signature 0]} {
      lappend faults "net $name reconnected"
    } elseif {[lindex [dict get $nets_now $name] 1] != [lindex $signature 1]} {
      lappend faults "net $name routed again"
    }
  }
  dict for {name signature} $nets_now {
    if {![dict exists $nets $name]} {
      lappend faults "net $name left marked"
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] changes to dont_touch cells and nets: [join [lrange $faults 0 9] {, }]"
  }
  puts "dont_touch cells and nets as found: [dict size $cells] cells, [dict size $nets] nets"
}
