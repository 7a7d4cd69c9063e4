source flow/settings.tcl
source flow/checks.tcl
source eco/settings.tcl
source eco/checks.tcl
set read_layout_views 0
set timing_corners {SS FF}
source flow/libraries.tcl
set base_dir $::env(BASE_RESULTS)
read_db $base_dir/detail_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_tree_constraints $sdc_eco
foreach {port budget} $eco_output_budgets {
  check_port_budget $port output $budget
}
foreach {port budget} $eco_input_budgets {
  check_port_budget $port input $budget
}
# The hold cells stay barred: the base meets hold, and a delay cell that the slew repair picks
# would sit on a port path.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DHL* DLL* ICG*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# base placement of every logic cell
set base_cells [base_placement $block]

# The clock network keeps its buffers, gates and connections: every clock net and every cell that
# drives one is left out of repair.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "clock cells held: $clock_cells"
set dont_touch_state [held_state $block]

# Timing of the base under the new budgets. Placement estimates come first and the extraction then
# replaces them, so that unchanged nets keep their extracted wires and every net that an edit touches
# falls back to an estimate.
estimate_parasitics -placement
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_port_paths $reports_dir/eco_base_ports.rpt $timing_corners
report_corner_slacks $reports_dir/eco_base_timing.rpt $timing_corners

remove_fillers
global_route -start_incremental

# north edge, east half, east of the macros that reach the north core edge
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [expr {round($edge_pin_keepout * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set low [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax] - $keepout} {
    set low [expr {max($low, [$box xMax] + $halo)}]
  }
}
set high [expr {[$core xMax] - $keepout}]

# tracks of the vertical pin layer in that span, spread evenly with a whole number of pitches
# between neighbours
set pin_layer [$tech findLayer $vertical_pin_layer]
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $pin_layer} {
    set tracks [lmap x [$grid getGridX] {expr {$x >= $low && $x <= $high ? $x : [continue]}}]
  }
}

# SAO ports in their base order along the east edge, north first; the north end of that edge maps
# to the west end of the new span, which keeps every pin within reach of its register.
set sao_ports {}
foreach bterm [$block getBTerms] {
  if {![string match $eco_port_pattern [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend sao_ports [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sao_ports [lmap entry [lsort -integer -decreasing -index 1 $sao_ports] {lindex $entry 0}]
set count [llength $sao_ports]
set step [expr {([llength $tracks] - 1) / ($count - 1)}]
if {$step < 2} {
  error "[llength $tracks] tracks between [expr {$low / double($dbu)}] and [expr {$high / double($dbu)}] um hold no $count pins"
}
set first [expr {([llength $tracks] - 1 - $step * ($count - 1)) / 2}]
set pin_y [expr {[$die yMax] / double($dbu)}]

# pins, and the port cells beside them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_cells {}
set touched_nets {}
foreach port $sao_ports index [lsearch -all $sao_ports *] {
  set x [lindex $tracks [expr {$first + $index * $step}]]
  place_pin -pin_name $port -layer $vertical_pin_layer -location [list [expr {$x / double($dbu)}] $pin_y] \
      -force_to_die_boundary
  set net [[$block findBTerm $port] getNet]
  lappend touched_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {[$core yMax] - $row_height}]
    $inst setPlacementStatus PLACED
    lappend port_cells [$inst getName]
  }
}
puts "pins moved: $count, from [format %.3f [expr {$low / double($dbu)}]] to [format %.3f [expr {$high / double($dbu)}]] um, every $step tracks"
puts "port cells moved: [llength $port_cells]"
report_changes $reports_dir/eco_changes_pins.rpt $block $base_cells

# Repair on the port paths. Hold is left to the repair on routed wires, because the base meets it
# and only the routed wires show what a resized cell did to it.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_changes $reports_dir/eco_changes_design.rpt $block $base_cells

# Setup repair is held to the cells on the port paths. Left free, it also resized some 360 cells of
# the filters' arithmetic on paths with over 70 ps in the base, most to slower thresholds, and the
# repair on routed wires then resized about 250 cells to win that slack back.
set held [hold_other_cells $block [port_path_cells $block]]
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
report_changes $reports_dir/eco_changes_setup.rpt $block $base_cells
report_port_paths $reports_dir/eco_placed_ports.rpt $timing_corners

# Only the cells that the ECO added, resized or moved are placed: every other cell is locked
# around the legalizer and released after it.
set changed [changed_cells $block $base_cells]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_macros
report_changes $reports_dir/eco_changes_legal.rpt $block $base_cells

# new wires for every net whose pins changed or moved
set nets [dict create]
foreach net $touched_nets {
  dict set nets [$net getName] $net
}
dict for {name kind} [changed_cells $block $base_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
destroy_wires [dict values $nets]
puts "nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $reports_dir/eco_global_route_congestion.rpt

# The router may rip up a neighbouring net to clear a violation by a moved cell, so every held net
# whose pins the ECO leaves alone is made special for the route and the routed repair, which keeps
# its wires.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
    $net setSpecial
    lappend held_nets $net
  }
}
puts "held nets kept as special: [llength $held_nets]"

# A pin without an access point (DRT-1231) can stop the route on a net that the ECO did not touch:
# that net's wires and those of its cell are taken off too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports_dir/eco_detail_route_drc.rpt -verbose 1} message]} break
  if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set blocked {}
  foreach {match pin} [regexp -all -inline {No access point for ([^ ,.]+)} $message] {
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend blocked [$iterm getNet]
        }
      }
    }
  }
  if {![llength $blocked]} {
    error $message
  }
  puts "DRT-1231 on [llength $blocked] nets, routing again"
  destroy_wires $blocked
}
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
}
foreach net $held_nets {
  $net clearSpecial
}

# the routed netlist ahead of fill, for equivalence
write_verilog $results_dir/routed.v

# fill, checks and the count of changes
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies
drt::check_drc -output_file $reports_dir/final_drc.rpt
set changes [report_changes $reports_dir/eco_changes.rpt $block $base_cells]
report_port_cells $reports_dir/eco_port_cells.rpt [port_path_cells $block]
exec python3 scripts/eco_change_read.py $reports_dir > $reports_dir/eco_change_read.rpt
check_held_state $block $dont_touch_state $port_cells
if {$changes > $eco_cell_limit} {
  error "the ECO adds, resizes, moves or removes $changes cells, over its limit of $eco_cell_limit"
}
dict for {name kinds} [changed_cells $block $base_cells] {
  if {$kinds eq "added" && [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[[$block findInst $name] getMaster] getName]]} {
    error "the ECO added the register or clock gate $name"
  }
}

# pin order: the base order, with the SAO pins on the north edge from west to east
write_pin_order $base_dir/pin_order.txt $results_dir/pin_order.txt $sao_ports $eco_port_pattern

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $results_dir/detail_route.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_power.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_port_paths $reports_dir/eco_final_ports.rpt $timing_corners
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/final_hold_paths.rpt
report_checks -path_delay max -to [get_ports $eco_port_pattern] -group_path_count 3 -fields {slew cap input_pins fanout} > $reports_dir/eco_sao_paths.rpt
report_checks -path_delay max -from [get_ports dec_*] -group_path_count 3 -fields {slew cap input_pins fanout} > $reports_dir/eco_dec_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_limits.rpt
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
