proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_inst_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[plain_name $inst] has no output"
}

proc output_net {inst} {
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} {
    error "the output of [plain_name $inst] is open"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# the output of an inverter that the net already drives
proc inverted_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
      return [output_net $inst]
    }
  }
  error "no inverter on [plain_name $net]"
}

# the output of the one gate of the given kind whose inputs are exactly these nets
proc gate_output {pattern nets} {
  set wanted [lsort [lmap net $nets {$net getName}]]
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $pattern [master_of $inst]]} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    if {[lsort $inputs] eq $wanted} {
      lappend found [output_net $inst]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] $pattern gates join [join $wanted {, }]"
  }
  return [lindex $found 0]
}

# the input of a register's next-state gate that no register drives, such as its reset
proc reset_net {flop pattern} {
  set gate [net_driver [[[find_inst $flop] findITerm D] getNet]]
  if {$gate eq "NULL" || ![string match $pattern [master_of $gate]]} {
    error "the next state of $flop is not a $pattern gate"
  }
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && ![string match SDF* [master_of $driver]]} {
      lappend found [$iterm getNet]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] inputs of the next state of $flop come from logic"
  }
  return [lindex $found 0]
}

# write decode and reset of a sticky status bit: D = INV(AO32(delayed events, hold term, reset,
# reset)) with the hold term AO21(data and strobe, write decode, QN)
proc sticky_terms {flop} {
  set invert [net_driver [[$flop findITerm D] getNet]]
  if {$invert eq "NULL" || ![string match INV* [master_of $invert]]} {
    error "the next state of [plain_name $flop] is not inverted"
  }
  set sum [net_driver [[$invert findITerm A] getNet]]
  if {$sum eq "NULL" || ![string match AO32* [master_of $sum]]} {
    error "the next state of [plain_name $flop] has no AO32"
  }
  if {[[$sum findITerm B1] getNet] ne [[$sum findITerm B2] getNet]} {
    error "the AO32 of [plain_name $flop] has two reset nets"
  }
  set hold [net_driver [[$sum findITerm A3] getNet]]
  if {$hold eq "NULL" || ![string match AO21* [master_of $hold]]} {
    error "the hold term of [plain_name $flop] is not an AO21"
  }
  if {[[$hold findITerm B] getNet] ne [output_net $flop]} {
    error "the hold term of [plain_name $flop] does not read the bit"
  }
  list status_write [[$hold findITerm A2] getNet] axi_reset [[$sum findITerm B1] getNet]
}

# the net beside a net's load at one pin of a gate of the given kind
proc partner_input {net pattern pin partner} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $pattern [master_of $inst]] && [[$iterm getMTerm] getName] eq $pin} {
      lappend found [[$inst findITerm $partner] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] $pattern gates read [plain_name $net] at $pin"
  }
  return [lindex $found 0]
}

proc repeater_cell {inst} {
  regexp {^(BUF|HB|INV)} [master_of $inst]
}

# every net of a buffer and inverter tree that carries the same value as the given net
proc equivalent_nets {net} {
  set parity 0
  set root $net
  while {1} {
    set driver [net_driver $root]
    if {$driver eq "NULL" || ![repeater_cell $driver]} break
    if {[string match INV* [master_of $driver]]} {
      set parity [expr {!$parity}]
    }
    set root [[$driver findITerm A] getNet]
  }
  set found {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue current level]
    if {$level == $parity && [$current getSigType] ne "CLOCK"} {
      lappend found $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [repeater_cell $inst]} {
        set next [expr {[string match INV* [master_of $inst]] ? !$level : $level}]
        lappend queue [output_net $inst] $next
      }
    }
  }
  return $found
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list [expr {round($x)}] [expr {round($y)}]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_xy $iterm]
    }
  }
  error "[plain_name $net] has no driver"
}

proc centroid {points} {
  if {![llength $points]} {
    error "a spare with no pin to join"
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the net of the list with a pin nearest the point
proc nearest_net {nets point} {
  set best NULL
  set best_distance inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set d [distance [iterm_xy $iterm] $point]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

# Spares named spare_GROUP_TYPE_N whose inputs are all on their group's tie and whose output is
# open or feeds scan inputs alone, by type. The base flow's AXI flops are of type axisdf.
proc unused_spares {block} {
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group type]} continue
    set tie [$block findNet spare_${group}_tie_net]
    set unused 1
    set output [[output_iterm $inst] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
          set unused 0
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne $tie} {
        set unused 0
      }
    }
    if {$unused} {
      dict lappend spares $type $inst
    }
  }
  return $spares
}

# the nearest unused spare of a type, which then leaves the pool
proc take_spare {pool_name type point} {
  upvar $pool_name pool
  if {![dict exists $pool $type] || ![llength [dict get $pool $type]]} {
    error "no unused $type spare left"
  }
  set best ""
  set best_distance inf
  foreach inst [dict get $pool $type] {
    set d [distance [inst_xy $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set pool $type [lsearch -all -inline -not -exact [dict get $pool $type] $best]
  return $best
}

# Nets of the change longer than a spare gate drives get BUFx4f spares: one beside the driver,
# then one at every repeater reach along the line to the farthest load. Returns each repeater with
# its role, the net's role and _repeatN.
proc repeat_long_nets {block nets pool_name gate_reach repeater_reach} {
  upvar $pool_name pool
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach net $nets {
    set driver [net_driver $net]
    set start [inst_xy $driver]
    set far $start
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[distance [iterm_xy $iterm] $start] > [distance $far $start]} {
          set far [iterm_xy $iterm]
        }
      }
    }
    set length [expr {[distance $far $start] / double($dbu)}]
    if {$length <= $gate_reach} continue
    set stages [expr {int(ceil($length / $repeater_reach))}]
    set current $net
    set index 0
    for {set stage 0} {$stage < $stages} {incr stage} {
      set share [expr {double($stage) / $stages}]
      set point [list [expr {round([lindex $start 0] + $share * ([lindex $far 0] - [lindex $start 0]))}] \
                      [expr {round([lindex $start 1] + $share * ([lindex $far 1] - [lindex $start 1]))}]]
      set buffer [take_spare pool buf $point]
      $buffer setDoNotTouch 0
      set input [$buffer findITerm A]
      [$input getNet] setDoNotTouch 0
      $input disconnect
      $input connect $current
      set next [odb::dbNet_create $block [$net getName]_repeat$index]
      [$buffer findITerm Y] connect $next
      set current $next
      lappend added $buffer [string range [$net getName] 4 end]_repeat$index
      incr index
    }
    foreach load $loads {
      $load disconnect
      $load connect $current
    }
    puts "[$net getName]: [format %.1f $length] um, $stages repeaters"
  }
  return $added
}


# The base flow's marks: every spare and its group's tie net, the nets from each transpose address
# and enable select to its macro pins through buffers, inverters and delay cells, and every clock
# net with its drivers.
proc mark_kept_objects {block} {
  set counts {spares 0 ties 0 control_nets 0 clock_nets 0}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      dict incr counts spares
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_tie_net$} [$net getName]]} {
      $net setDoNotTouch 1
      dict incr counts ties
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_transpose} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        $net setDoNotTouch 1
        dict incr counts control_nets
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![repeater_cell $driver]} break
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    dict incr counts clock_nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  return $counts
}

# worst slack of each side and corner on the paths through each net, {} where none is timed
proc report_net_paths {nets corners} {
  set slacks [dict create]
  foreach net $nets {
    foreach corner $corners {
      foreach side {max min} {
        set path [lindex [find_timing_paths -through [get_nets [$net getName]] -path_delay $side -corner $corner] 0]
        set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
        dict set slacks [$net getName] $corner $side $slack
      }
    }
  }
  return $slacks
}

# slack of each side and corner at macro pins, with the slew at the slow corner
proc report_pin_paths {iterms corners} {
  set slacks [dict create]
  foreach iterm $iterms {
    set name [$iterm getName]
    set pin [get_pins [string map {\\ ""} $name]]
    foreach corner $corners {
      foreach side {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
        dict set slacks $name $corner $side [expr {$path eq "" ? "" : [get_property $path slack]}]
      }
    }
    dict set slacks $name slew [get_property $pin slew_max]
  }
  return $slacks
}

proc slack_text {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# The change's report: every tapped net before and after, every net of the change, and bank 1's
# enable pins. Returns what misses the change's aims: +setup_aim at SS and +hold_aim at both
# corners on new paths and on the enable pins, the routed slew limit on new nets, and on tapped
# nets no slack that falls under the lower of its base value and the aim.
proc write_fix_timing {file before after enable_before enable_after nets corners} {
  upvar #0 fix_setup_aim setup_aim fix_hold_aim hold_aim routed_max_transition slew_limit
  set failures {}
  set report [open $file w]
  puts $report "tapped net, worst slack in ps before and after: setup SS, setup FF, hold SS, hold FF"
  dict for {name values} $after {
    if {![dict exists $before $name]} continue
    set row $name
    foreach {corner side aim} [list SS max $setup_aim FF max $setup_aim SS min $hold_aim FF min $hold_aim] {
      set old [dict get $before $name $corner $side]
      set new [dict get $values $corner $side]
      append row " [slack_text $old] [slack_text $new]"
      if {$new ne "" && $new < min($aim, $old eq "" ? $aim : $old)} {
        lappend failures "$name $corner [expr {$side eq "max" ? "setup" : "hold"}] [slack_text $new] ps"
      }
    }
    puts $report $row
  }
  puts $report ""
  puts $report "change net, worst slack in ps: setup SS, setup FF, hold SS, hold FF; worst slew in ps"
  foreach net $nets {
    set name [$net getName]
    set row $name
    foreach {corner side aim} [list SS max $setup_aim FF max $setup_aim SS min $hold_aim FF min $hold_aim] {
      set slack [dict get $after $name $corner $side]
      append row " [slack_text $slack]"
      if {$slack eq ""} {
        lappend failures "$name has no timed path"
      } elseif {($corner eq "SS" || $side eq "min") && $slack < $aim} {
        lappend failures "$name $corner [expr {$side eq "max" ? "setup" : "hold"}] [slack_text $slack] ps"
      }
    }
    set slew 0
    foreach iterm [$net getITerms] {
      set slew [expr {max($slew, [get_property [get_pins [string map {\\ ""} [$iterm getName]]] slew_max])}]
    }
    append row " [format %.1f $slew]"
    if {$slew > $slew_limit} {
      lappend failures "$name slew [format %.1f $slew] ps"
    }
    puts $report $row
  }
  puts $report ""
  puts $report "bank 1 enable pin, before and after: setup SS, hold SS, hold FF, slew"
  dict for {name values} $enable_after {
    set row $name
    foreach {corner side aim} [list SS max $setup_aim SS min $hold_aim FF min $hold_aim] {
      set new [dict get $values $corner $side]
      append row " [slack_text [dict get $enable_before $name $corner $side]] [slack_text $new]"
      if {$new eq "" || $new < $aim} {
        lappend failures "$name $corner [expr {$side eq "max" ? "setup" : "hold"}] [slack_text $new] ps"
      }
    }
    set slew [dict get $values slew]
    append row " [format %.1f [dict get $enable_before $name slew]] [format %.1f $slew]"
    if {$slew > $slew_limit} {
      lappend failures "$name slew [format %.1f $slew] ps"
    }
    puts $report $row
  }
  close $report
  return $failures
}
