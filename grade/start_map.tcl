source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
set timing_corners {SS}
source flow/libraries.tcl

# routed database and constraints
set database $results_dir/detail_route.odb
foreach file [list $database $sdc_func] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
read_db $database
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_tree_constraints $sdc_func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set period [get_property [get_clocks clk] period]
set report [open $reports_dir/start_map.rpt w]
set path_report [open $reports_dir/start_map_paths.rpt w]
puts $report "database $database"
puts $report "constraints $sdc_func"
puts $report [format "clock period %.0f ps, SS, setup" $period]
puts $report [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Bins in ps of slack. At 800 ps, 25 is the grade's promise to a top and 105 that promise with the
# 80 ps that a fix in spare cells may take, as 141 is for the base at 909 ps.
set edges {-25 0 25 50 105}
if {[info exists ::env(START_MAP_EDGES)]} {
  set edges $::env(START_MAP_EDGES)
}
set bins [list "<[lindex $edges 0]"]
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  lappend bins "$low..$high"
}
lappend bins ">=[lindex $edges end]"

proc slack_bin {slack} {
  set bin 0
  foreach edge $::edges {
    if {$slack >= $edge} {
      incr bin
    }
  }
  return $bin
}

# counts by row and bin, with the worst slack and the untimed endpoints of each row, and the
# failing endpoints by register group (bits joined)
proc count_row {row pins} {
  global counts failing
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
      dict incr counts [list $row untimed]
      continue
    }
    dict incr counts [list $row [slack_bin $slack]]
    if {![dict exists $counts [list $row worst]] || $slack < [dict get $counts [list $row worst]]} {
      dict set counts [list $row worst] $slack
    }
    if {$slack < 0} {
      regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]} group
      regsub {\$_[A-Z0-9_]+_/D$} $group {} group
      dict incr counts [list $group failing]
      if {![dict exists $failing $group] || $slack < [dict get $failing $group]} {
        dict set failing $group $slack
      }
    }
  }
}

proc count {row key} {
  global counts
  expr {[dict exists $counts [list $row $key]] ? [dict get $counts [list $row $key]] : 0}
}

proc write_table {channel title rows} {
  global counts bins
  puts $channel "\n== $title"
  puts $channel [format "%-26s %s %7s %9s %8s" row [join [lmap bin $bins {format %9s $bin}]] total worst untimed]
  set sums {}
  foreach row $rows {
    set line [format %-26s $row]
    set total 0
    for {set bin 0} {$bin < [llength $bins]} {incr bin} {
      append line [format " %9d" [count $row $bin]]
      incr total [count $row $bin]
      dict incr sums $bin [count $row $bin]
    }
    set worst [expr {[dict exists $counts [list $row worst]] ? [format %.1f [count $row worst]] : "-"}]
    puts $channel [format "%s %7d %9s %8d" $line $total $worst [count $row untimed]]
    dict incr sums total $total
    dict incr sums untimed [count $row untimed]
  }
  set line [format %-26s total]
  for {set bin 0} {$bin < [llength $bins]} {incr bin} {
    append line [format " %9d" [dict get $sums $bin]]
  }
  puts $channel [format "%s %7d %9s %8d" $line [dict get $sums total] - [dict get $sums untimed]]
}

# register D inputs by unit, the top's instances as in the RTL, and the macro inputs
set units {u_input u_vfilter u_transpose u_hfilter u_line_store u_output u_regs u_axi_clock_gate}
set counts {}
set failing {}
set unit_pins {}
set other_pins {}
set data_pins {}
set macro_pins {}
foreach pin [all_registers -data_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set unit [lindex [split $name /] 0]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend macro_pins $pin
    if {$unit ne "u_transpose"} {
      dict lappend other_pins "line store macro inputs" $pin
    } elseif {[string match wd_in* [get_property $pin lib_pin_name]]} {
      dict lappend other_pins "transpose macro data" $pin
    } else {
      dict lappend other_pins "transpose macro control" $pin
    }
  } elseif {[get_property $pin lib_pin_name] eq "D"} {
    lappend data_pins $pin
    dict lappend unit_pins [expr {$unit in $units ? $unit : "top level"}] $pin
  }
}
set rows [concat [lmap unit $units {expr {[dict exists $unit_pins $unit] ? $unit : [continue]}}] {{top level}}]
foreach row $rows {
  count_row $row [dict get $unit_pins $row]
}
write_table $report "register D inputs by unit" $rows

# other endpoints
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
dict set other_pins "clock gate enables" [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
dict set other_pins "output ports" [all_outputs]
dict for {row pins} $other_pins {
  count_row $row $pins
}
write_table $report "other endpoints" {{transpose macro control} {transpose macro data} {line store macro inputs}
  {clock gate enables} {output ports}}

puts $report "\n== failing endpoints by register group"
foreach {group slack} [lsort -real -stride 2 -index 1 $failing] {
  puts $report [format "%8.1f %5d  %s" $slack [count $group failing] $group]
}

# The worst path of a class, split into its launch clock, the start's clock to output (or the
# port's external delay), cells and wires, and the capture side. Each class's report is kept.
proc worst_path {label args} {
  global report path_report
  with_output_to_variable text { report_checks -path_delay max -format full -fields input_pins -digits 2 {*}$args }
  puts $path_report "== $label\n$text"
  set worst {}
  foreach path [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] \x01] 1 end] {
    set lines [split $path \n]
    set parts [dict create start [lindex $lines 0] launch_edge 0 launch_clock 0 start_delay 0 cells 0 cell_count 0 wires 0 \
      capture_edge 0 capture_clock 0 uncertainty 0 crpr 0 setup 0]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack]} {
      error "$label: no slack in the report"
    }
    dict set parts slack $slack
    set side launch
    set next ""
    foreach line $lines {
      if {[string match "*data arrival time" $line] && $side eq "launch"} {
        regexp {(-?[0-9.]+)} $line -> arrival
        set side capture
        continue
      }
      if {[string match "*data required time" $line] && ![info exists required]} {
        regexp {(-?[0-9.]+)} $line -> required
        continue
      }
      if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?(.*)$} $line -> delay time what]} continue
      if {[regexp {^clock \S+ \((rise|fall) edge\)} $what]} {
        dict set parts ${side}_edge $delay
      } elseif {$what eq "clock network delay (propagated)"} {
        dict set parts ${side}_clock $delay
        set next clock_pin
      } elseif {$what eq "input external delay"} {
        dict set parts start_delay $delay
        set next ""
      } elseif {$what eq "clock uncertainty"} {
        dict set parts uncertainty $delay
      } elseif {$what eq "clock reconvergence pessimism"} {
        dict set parts crpr $delay
      } elseif {$what in {"library setup time" "output external delay"}} {
        dict set parts setup $delay
      } elseif {$side eq "launch" && [regexp {^(\S+) \((\S+)\)$} $what -> pin cell]} {
        dict set parts end $pin
        if {$next eq "clock_pin"} {
          set next start_delay
        } elseif {$next eq "start_delay"} {
          dict set parts start_delay $delay
          set next ""
        } elseif {$cell eq "out" || ($cell ne "in" && [get_property [get_pins $pin] direction] eq "input")} {
          dict set parts wires [expr {[dict get $parts wires] + $delay}]
        } else {
          dict set parts cells [expr {[dict get $parts cells] + $delay}]
          dict incr parts cell_count
        }
      } else {
        error "$label: unknown line in the path report: $line"
      }
    }
    dict with parts {
      set launch_sum [expr {$launch_edge + $launch_clock + $start_delay + $cells + $wires}]
      set capture_sum [expr {$capture_edge + $capture_clock + $uncertainty + $crpr + $setup}]
    }
    if {abs($launch_sum - $arrival) > 0.5 || abs($capture_sum - $required) > 0.5 || abs($required - $arrival - $slack) > 0.05} {
      error "$label: the parts of the path do not add up to its arrival ($arrival ps) and required time ($required ps)"
    }
    unset required
    if {$worst eq "" || $slack < [dict get $worst slack]} {
      set worst $parts
    }
  }
  if {$worst eq ""} {
    error "$label: no path"
  }
  dict with worst {
    puts $report [format "%-30s %8.1f %8.1f %8.1f %8.1f %4d %8.1f %8.1f %8.1f %8.1f  %s -> %s" $label $slack \
      $launch_clock $start_delay $cells $cell_count $wires $capture_clock $setup $crpr $start $end]
  }
}

# Every class names its pins by query. An empty list would lift the bound of report_checks and
# give the worst path of the whole block under the class's name, so it stops the run.
proc class_pins {pins} {
  if {![llength $pins]} {
    error "a class of paths matches no pin"
  }
  return $pins
}
proc unit_pins {patterns} {
  class_pins [get_pins -of_objects [get_cells -quiet $patterns] -filter "lib_pin_name == D"]
}
set transpose_macros [class_pins [get_cells -filter "ref_name =~ fakeram*" u_transpose/*]]
set read_pins [class_pins [get_pins -of_objects $transpose_macros -filter "direction == output"]]
set filter_words [unit_pins u_hfilter/g_data_entry*word*]
set readback_words [unit_pins u_vfilter/u_readback_buffer/g_entry*data*]
set registers [all_registers -edge_triggered]
set arithmetic {*u_luma_line/* *u_chroma_line/* *decision/* *u_beta_tc/*}

puts $report "\n== worst paths"
puts $report "ps; start is the clock to output or the input delay, setup the check or the output delay"
puts $report [format "%-30s %8s %8s %8s %8s %4s %8s %8s %8s %8s  %s" class slack launch start cells n wires capture \
  setup crpr "startpoint -> endpoint"]
worst_path "transpose read, filter" -from $transpose_macros -through $read_pins -to $filter_words
worst_path "transpose read, read-back" -from $transpose_macros -through $read_pins -to $readback_words
worst_path "arbiter to macro controls" -to [class_pins [dict get $other_pins "transpose macro control"]]
worst_path "vertical filter arithmetic" -from $registers -to [unit_pins [lmap pattern $arithmetic {string cat u_vfilter/ $pattern}]]
worst_path "horizontal filter arithmetic" -from $registers -to [unit_pins [lmap pattern $arithmetic {string cat u_hfilter/ $pattern}]]
worst_path "packer" -from $registers -to [unit_pins u_line_store/u_pack/*]
worst_path "register unit" -from $registers -to [unit_pins u_regs/*]
worst_path "clock gate enables" -to [class_pins [dict get $other_pins "clock gate enables"]]
worst_path "input ports to registers" -from [all_inputs -no_clocks] -to [concat $data_pins $macro_pins]
worst_path "registers to output ports" -to [all_outputs]
worst_path "any endpoint"
puts $report "\nend of start map"
close $path_report
close $report
