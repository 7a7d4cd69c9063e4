source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 1
source flow/libraries.tcl

read_verilog $results_dir/synth.v
link_design $design_top
read_constraints $sdc_func
check_constraints $reports_dir/floorplan_setup.rpt

# outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops count at the size of their scan twins, which replace them before placement
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} [$master getName] -> kind vt] && [dict exists $scan_flop_map $kind]} {
    set master [[ord::get_db] findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$vt]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set scan_area [expr {$scan_area + $area}]
}
set core_area [expr {($scan_area * (1.0 + $cell_growth) + $macro_area) / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set macro_step [expr {$row_height * $macro_grid_rows}]
set core_height [expr {$macro_step * round($core_area / $core_width / $macro_step)}]

# until RTL freeze the core follows the synthesized area; from then on frozen_core holds its width
# and height, sized from the routed cell area.
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# macros by master and hierarchy
proc find_macros {master pattern count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count $master macros under $pattern, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value origin step} {
  expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}
}

proc snap_up {value origin step} {
  expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}
}

set transpose_upper [find_macros fakeram_256x128 *u_transpose* 4]
set transpose_lower [find_macros fakeram7_256x32 *u_transpose* 4]
set line_slots [find_macros fakeram_256x128 *u_line_store* 12]
set line_overflow [find_macros fakeram_256x64 *u_line_store* 2]
lassign [master_size [lindex $transpose_upper 0]] upper_width upper_height
lassign [master_size [lindex $transpose_lower 0]] lower_width lower_height
lassign [master_size [lindex $line_slots 0]] slot_width slot_height
lassign [master_size [lindex $line_overflow 0]] overflow_width overflow_height

# a macro flipped north to south has its pins mirrored about its middle, and on the macro grid
# they then fall half an M4 track off. It is moved down by whole rows until every pin is on a track.
proc flipped_y {name} {
  set block [ord::get_db_block]
  set master [[$block findInst $name] getMaster]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [$master getHeight]
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$box getTechLayer] [expr {[$box yMin] + [$box yMax]}]
      }
    }
  }
  set y [expr {[$core yMin] + $row_height * (([$core yMax] - $height - [$core yMin]) / $row_height)}]
  for {set step 0} {$step < $::macro_grid_rows} {incr step} {
    set off_track 0
    foreach {layer doubled_centre} $shapes {
      lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
      if {(2 * ($y + $height - $origin) - $doubled_centre) % (2 * $pitch)} {
        incr off_track
      }
    }
    if {!$off_track} {
      return [expr {$y / double([$block getDbUnitsPerMicron])}]
    }
    set y [expr {$y - $row_height}]
  }
  error "no row under the north edge puts the pins of $name, flipped, on their tracks"
}

set macro_places {}

# transpose banks along the north edge, centred. Each bank pair faces its own pin channel, the
# west pairs with the upper-bits macro outside and the east pairs mirrored, so that all four
# channels open south onto the arbiter and read select below the row. Every macro is flipped
# north to south, which brings its address, enable and clock pins to its south end.
set pair_width [expr {$upper_width + $transpose_channel + $lower_width}]
set x [snap [expr {$core_lx + ($core_width - 4 * $pair_width - 3 * $macro_spacing) / 2}] $core_lx $site_width]
set upper_y [flipped_y [lindex $transpose_upper 0]]
set lower_y [flipped_y [lindex $transpose_lower 0]]
for {set bank 0} {$bank < 4} {incr bank} {
  set upper [lindex $transpose_upper $bank]
  set lower [lindex $transpose_lower $bank]
  set channel_x [snap_up [expr {$x + ($bank < 2 ? $upper_width : $lower_width)}] $core_lx $site_width]
  set far_x [snap_up [expr {$channel_x + $transpose_channel}] $core_lx $site_width]
  if {$bank < 2} {
    lappend macro_places $upper $x $upper_y R180 $lower $far_x $lower_y MX
  } else {
    lappend macro_places $lower $x $lower_y R180 $upper $far_x $upper_y MX
  }
  set x [snap_up [expr {$far_x + ($bank < 2 ? $lower_width : $upper_width) + $macro_spacing}] $core_lx $site_width]
}

# line store along the south edge, from the west core edge to the east one: six facing pairs of
# slot macros, then the two overflow macros stacked against the east edge, their pins facing west.
set macro_span [expr {12 * $slot_width + $overflow_width}]
set slot_channel [expr {floor(($core_width - $macro_span - 5 * $macro_spacing - 13 * $site_width) / 7 / $site_width) * $site_width}]
if {$slot_channel < $min_pin_channel} {
  error "the core is [format %.2f $core_width] um wide: the south row leaves [format %.2f $slot_channel] um pin channels"
}
set x $core_lx
for {set pair 0} {$pair < 6} {incr pair} {
  lappend macro_places [lindex $line_slots [expr {2 * $pair}]] $x $core_ly MY
  set x [snap_up [expr {$x + $slot_width + $slot_channel}] $core_lx $site_width]
  lappend macro_places [lindex $line_slots [expr {2 * $pair + 1}]] $x $core_ly R0
  set x [snap_up [expr {$x + $slot_width + $macro_spacing}] $core_lx $site_width]
}
set x [snap [expr {$core_ux - $overflow_width}] $core_lx $site_width]
lappend macro_places [lindex $line_overflow 0] $x $core_ly R0
lappend macro_places [lindex $line_overflow 1] $x [snap_up [expr {$core_ly + $overflow_height}] $core_ly $macro_step] R0

foreach {name x y orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# a channel whose rows would be under 14 um between the halos gets no cells: its rows are cut and a
# blockage marks the keep-out, so that global placement does not spread logic into it.
set macro_boxes {}
foreach {name x y orient} $macro_places {
  lassign [master_size $name] width height
  lappend macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
set keepouts {}
foreach left $macro_boxes {
  lassign $left llx lly lux luy
  set facing {}
  foreach right $macro_boxes {
    lassign $right rlx rly rux ruy
    if {$rlx < $lux - 1e-6 || $rly >= $luy || $lly >= $ruy} continue
    lappend facing $right
  }
  if {![llength $facing]} continue
  set nearest [lindex [lsort -real -index 0 $facing] 0 0]
  set gap [expr {$nearest - $lux}]
  if {$gap < $site_width || $gap - 2 * $macro_halo >= $min_cell_channel} continue
  foreach right $facing {
    lassign $right rlx rly rux ruy
    if {$rlx > $nearest + 1e-6} continue
    set region [list $lux [expr {max($lly, $rly)}] $rlx [expr {min($luy, $ruy)}]]
    create_blockage -region $region
    lappend keepouts $region
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_cell_channel

# pins by interface
proc spread {lo hi count} {
  set step [expr {($hi - $lo) / $count}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$lo + ($i + 0.5) * $step}]
  }
  return $places
}

proc bus_bits {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  lsort -dictionary $names
}

set pin_places {}
set edge_low [expr {$core_ly + $slot_height + $macro_halo + $edge_pin_keepout}]
set edge_high [expr {$core_uy - $edge_pin_keepout}]

set west_pins [concat dec_valid dec_ready [bus_bits dec_side*] [bus_bits dec_data*]]
foreach port $west_pins y [spread $edge_high $edge_low [llength $west_pins]] {
  lappend pin_places west $port $horizontal_pin_layer 0 $y
}

set east_pins [concat sao_valid sao_ready [bus_bits sao_tag*] [bus_bits sao_data*]]
foreach port $east_pins y [spread $edge_high $edge_low [llength $east_pins]] {
  lappend pin_places east $port $horizontal_pin_layer $die_width $y
}

# south edge: AXI to the west, clock, phase, reset and scan enable in the middle, spill and fill
# to the east over the overflow macros, and each chain's scan pins under its own strip.
set south_targets {}
set axi_pins [bus_bits s_axi_*]
foreach port $axi_pins x [spread [expr {$core_lx + $edge_pin_keepout}] [expr {$core_lx + 0.42 * $core_width}] [llength $axi_pins]] {
  lappend south_targets [list $x $port]
}
set control_pins {axi_phase rst_n clk scan_en}
foreach port $control_pins x [spread [expr {$core_lx + 0.47 * $core_width}] [expr {$core_lx + 0.53 * $core_width}] 4] {
  lappend south_targets [list $x $port]
}
set memory_pins [concat spill_valid spill_ready [bus_bits spill_index*] [bus_bits spill_data*] \
                     fill_valid fill_ready [bus_bits fill_index*] [bus_bits fill_data*]]
foreach port $memory_pins x [spread [expr {$core_lx + 0.58 * $core_width}] [expr {$core_ux - $edge_pin_keepout}] [llength $memory_pins]] {
  lappend south_targets [list $x $port]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_lx + ($chain + 0.5) * $core_width / $scan_chains}]
  lappend south_targets [list [expr {$x - 0.25}] scan_in\[$chain\]] [list [expr {$x + 0.25}] scan_out\[$chain\]]
}

# keep south pins two M5 tracks apart, pushing east then west where targets crowd
set south_targets [lsort -real -index 0 $south_targets]
set pitch 0.096
set low [expr {$core_lx + $edge_pin_keepout}]
set high [expr {$core_ux - $edge_pin_keepout}]
set xs {}
foreach target $south_targets {
  set x [lindex $target 0]
  if {[llength $xs]} {
    set x [expr {max($x, [lindex $xs end] + $pitch)}]
  }
  lappend xs [expr {max($x, $low)}]
}
for {set i [expr {[llength $xs] - 1}]} {$i >= 0} {incr i -1} {
  set limit [expr {$i == [llength $xs] - 1 ? $high : [lindex $xs [expr {$i + 1}]] - $pitch}]
  lset xs $i [expr {min([lindex $xs $i], $limit)}]
}
foreach target $south_targets x $xs {
  lappend pin_places south [lindex $target 1] $vertical_pin_layer $x 0
}

set placed_ports {}
foreach {edge port layer x y} $pin_places {
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed_ports $port
}
set missing [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $placed_ports} continue
  set name
}]
if {[llength $missing]} {
  error "ports without a pin place: $missing"
}

# pin order for integration
set order [open $results_dir/pin_order.txt w]
puts $order "edge index port layer x_um y_um"
set index 0
set last_edge ""
foreach {edge port layer x y} $pin_places {
  if {$edge ne $last_edge} {
    set index 0
    set last_edge $edge
  }
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$bpin getBBox]
  puts $order [format "%s %d %s %s %.3f %.3f" $edge $index $port $layer \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr index
}
close $order

# outline report
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "synth_cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_cell_area_um2 %.1f" $scan_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "planned_utilization %.4f" [expr {($scan_area * (1.0 + $cell_growth) + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "slot_channel_um %.3f" $slot_channel]
puts $report [format "transpose_channel_um %.3f" $transpose_channel]
foreach region $keepouts {
  puts $report "keepout [join [lmap value $region {format %.3f $value}]]"
}
close $report

write_db $results_dir/floorplan.odb
