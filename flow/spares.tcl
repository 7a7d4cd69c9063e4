source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
source flow/libraries.tcl
read_db $results_dir/scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $pitch))}]

proc lookup {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

proc tile_of {x y} {
  upvar core core pitch pitch columns columns tile_rows tile_rows
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
  set row [expr {min($tile_rows - 1, max(0, ($y - [$core yMin]) / $pitch))}]
  list $column $row
}

# row area of each tile
set row_height 0
set row_area [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  set first [expr {([$box xMin] - [$core xMin]) / $pitch}]
  set last [expr {([$box xMax] - 1 - [$core xMin]) / $pitch}]
  for {set column $first} {$column <= $last} {incr column} {
    set start [expr {max([$box xMin], [$core xMin] + $column * $pitch)}]
    set end [expr {min([$box xMax], [$core xMin] + ($column + 1) * $pitch)}]
    set tile [tile_of $start [$box yMin]]
    dict set row_area $tile [expr {[lookup $row_area $tile 0] + double($end - $start) * [$box dy]}]
    dict lappend row_spans $tile [list [expr {($start + $end) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {$end - $start}]]
  }
}

# A placement of the logic alone shows where each unit's registers fall. It is thrown away: every
# cell goes back to unplaced, and global placement starts afresh around the spares.
global_placement -density $place_density
set cell_area [dict create]
set unit_flops [dict create]
set all_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock]} continue
  set box [$inst getBBox]
  set tile [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cell_area $tile [expr {[lookup $cell_area $tile 0] + double([$box dx]) * [$box dy]}]
  if {![string match SDF* [$master getName]]} continue
  dict incr all_flops $tile
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $spare_dense_units {
    if {[string match $pattern $name]} {
      dict incr unit_flops $tile
      break
    }
  }
}
set axi_flops [dict create]
set axi_gate [$block findInst $spare_axi_gate]
if {$axi_gate eq "NULL"} {
  error "no AXI clock gate $spare_axi_gate"
}
set axi_clock [[$axi_gate findITerm GCLK] getNet]
foreach iterm [$axi_clock getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $axi_gate} continue
  set box [$inst getBBox]
  dict incr axi_flops [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# group targets: one group in every tile with logic, two where the fix-prone units hold
# most of the tile's registers
proc span_centroid {spans} {
  set weight 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach span $spans {
    lassign $span x y width
    set weight [expr {$weight + $width}]
    set sum_x [expr {$sum_x + $x * double($width)}]
    set sum_y [expr {$sum_y + $y * double($width)}]
  }
  list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]
}

set targets {}
set report [open $reports_dir/spares_tiles.rpt w]
puts $report "column row row_share cell_share flops unit_flops axi_flops groups"
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile [list $column $row]
    set share [expr {[lookup $row_area $tile 0] / double($pitch) / $pitch}]
    set cells [expr {[lookup $cell_area $tile 0] / double($pitch) / $pitch}]
    set flops [lookup $all_flops $tile 0]
    set units [lookup $unit_flops $tile 0]
    set axi [lookup $axi_flops $tile 0]
    set groups 0
    if {$cells >= $spare_min_cell_share && [dict exists $row_spans $tile]} {
      lassign [span_centroid [dict get $row_spans $tile]] x y
      if {$flops > 0 && $units >= $spare_dense_unit_share * $flops} {
        lappend targets [list [expr {$x - $pitch / 4}] $y $axi] [list [expr {$x + $pitch / 4}] $y 0]
        set groups 2
      } else {
        lappend targets [list $x $y $axi]
        set groups 1
      }
    }
    puts $report [format "%d %d %.2f %.2f %d %d %d %d" $column $row $share $cells $flops $units $axi $groups]
  }
}
close $report

# the AXI spare flops join the groups of the tiles that hold the most AXI registers
set axi_groups {}
foreach index [lsort -integer -decreasing -indices [lmap target $targets {lindex $target 2}]] {
  if {[llength $axi_groups] == $spare_axi_groups || [lindex $targets $index 2] == 0} break
  lappend axi_groups $index
}

# free row spans: rows less fixed cells and blockages
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
    dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend free_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the nearest free place on the site grid for a cell of the given width
proc free_place {target_x target_y width} {
  upvar free_rows free_rows occupied occupied row_height row_height site_width site_width
  set best {}
  set best_cost inf
  set nearby [lmap row $free_rows {list [expr {abs([lindex $row 0] + $row_height / 2 - $target_y)}] {*}$row}]
  foreach row [lsort -integer -index 0 $nearby] {
    lassign $row row_cost y low high orient
    if {$row_cost >= $best_cost} break
    set gaps [list [list $low $high]]
    foreach taken [lsort -integer -index 0 [lookup $occupied $y {}]] {
      lassign $taken start end
      set next {}
      foreach gap $gaps {
        lassign $gap gap_low gap_high
        if {$end <= $gap_low || $start >= $gap_high} {
          lappend next $gap
          continue
        }
        if {$start > $gap_low} { lappend next [list $gap_low $start] }
        if {$end < $gap_high} { lappend next [list $end $gap_high] }
      }
      set gaps $next
    }
    foreach gap $gaps {
      lassign $gap gap_low gap_high
      set first [expr {$low + int(ceil(double($gap_low - $low) / $site_width)) * $site_width}]
      set last [expr {$low + int(floor(double($gap_high - $width - $low) / $site_width)) * $site_width}]
      if {$last < $first} continue
      set x [expr {$low + round(double($target_x - $width / 2 - $low) / $site_width) * $site_width}]
      set x [expr {min($last, max($first, $x))}]
      set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y $orient]
      }
    }
  }
  if {![llength $best]} {
    error "no free row near [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] um"
  }
  lassign $best x y
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  return $best
}

# spares, each group with its own tie cell
set core_clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_tie]
set plan [open $results_dir/spares.txt w]
puts $plan "name master group type clock x_um y_um"
set spare_count 0
set spare_area 0.0
foreach target $targets index [lsearch -all $targets *] {
  lassign $target target_x target_y
  set group [format g%03d $index]
  set cells $spare_core_cells
  if {$index in $axi_groups} {
    lappend cells axisdf $spare_axi_flop $spare_axi_flops
  }
  set tie_net [odb::dbNet_create $block spare_${group}_tie_net]
  set members [list [list tie $spare_tie 0]]
  foreach {type master count} $cells {
    for {set i 0} {$i < $count} {incr i} {
      lappend members [list $type $master $i]
    }
  }
  foreach member $members {
    lassign $member type master_name i
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    set name [expr {$type eq "tie" ? "spare_${group}_tie" : "spare_${group}_${type}_$i"}]
    set inst [odb::dbInst_create $block $master $name]
    lassign [free_place $target_x $target_y [$master getWidth]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set clock -
    if {$type eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } elseif {[string match *sdf $type]} {
      set clock [expr {$type eq "axisdf" ? "axi" : "core"}]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [expr {$clock eq "axi" ? $axi_clock : $core_clock}]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    # flops stay free until the chains are final, since the tree builder and the stitching connect them
    if {![string match *sdf $type]} {
      $inst setDoNotTouch 1
    }
    puts $plan [format "%s %s %s %s %s %.3f %.3f" $name $master_name $group $type $clock \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  $tie_net setDoNotTouch 1
}
close $plan
global_connect
check_supplies_floorplan

set report [open $reports_dir/spares.rpt w]
puts $report "groups [llength $targets]"
puts $report "axi_groups [llength $axi_groups]"
puts $report "spare_cells $spare_count"
puts $report [format "spare_area_um2 %.2f" $spare_area]
close $report
puts "spares: [llength $targets] groups, $spare_count cells, [format %.1f $spare_area] um2"

write_db $results_dir/spares.odb
