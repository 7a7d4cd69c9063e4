source flow/settings.tcl
source flow/checks.tcl
source eco/checks.tcl
source eco/fix_settings.tcl
source eco/fix_checks.tcl
set read_layout_views 0
set timing_corners {SS FF}
source flow/libraries.tcl
set base_dir $::env(BASE_RESULTS)
read_db $base_dir/detail_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_tree_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_cells [base_placement $block]

# existing signals of the change, found by query
set pack_valid_n [output_net [find_inst {u_line_store/u_pack/out_valid$_DFFE_PP_}]]
set pack_has_tail [inverted_net [output_net [find_inst {u_line_store/u_pack/out_has_tail$_DFF_P_}]]]
set skid_valid [inverted_net [output_net [find_inst {u_line_store/skid_valid$_DFF_P_}]]]
set outside_zero_n [output_net [find_inst {u_line_store/outside_zero$_DFFE_PP_}]]
set queue_room_n [output_net [find_inst_matching {u_line_store/u_overflow*/room$_DFF*}]]
set not_to_queue [gate_output OR2* [list $outside_zero_n $queue_room_n]]
set core_reset [reset_net {event_delay2[2]$_DFF_P_} NOR2*]

# The sticky bits 0 to 2 share one write decode and one AXI reset: their D cones are an inverter,
# an AO32 of the two delayed events, the bit's hold term and the reset, and an AO21 of the clear
# and the bit.
set status_write ""
set axi_reset ""
foreach bit {0 1 2} {
  set hold_term [sticky_terms [find_inst "u_regs/status\[$bit\]\$_DFF_P_"]]
  foreach {name net} $hold_term {
    if {[set $name] ne "" && [set $name] ne $net} {
      error "status bit $bit has its own $name net [$net getName]"
    }
    set $name $net
  }
}
set write_strobe0 [inverted_net [output_net [find_inst {u_regs/w_strb[0]$_DFFE_PP_}]]]
set write_data3_n [output_net [find_inst {u_regs/w_data[3]$_DFFE_PP_}]]
set status_read_n [partner_input [output_net [find_inst {u_regs/status[2]$_DFF_P_}]] OA332* C2 C1]
set read_data_flop [find_inst {u_regs/s_axi_rdata[3]$_DFFE_PP_}]
set read_data [[$read_data_flop findITerm D] getNet]

# bank 1's enable: one NAND2 drives ce_in of both macros of the pair
set lower_macro [find_inst {u_transpose/g_bank[1].u_lower/u_macro}]
set upper_macro [find_inst {u_transpose/g_bank[1].u_upper/u_macro}]
set enable_net [[$lower_macro findITerm ce_in] getNet]
if {$enable_net ne [[$upper_macro findITerm ce_in] getNet]} {
  error "bank 1's macros have separate enables"
}
set enable_gate [net_driver $enable_net]
if {![string match NAND2* [[$enable_gate getMaster] getName]]} {
  error "bank 1's enable is driven by [[$enable_gate getMaster] getName]"
}
set enable_a [[$enable_gate findITerm A] getNet]
set enable_b [[$enable_gate findITerm B] getNet]

# Each entry: role, spare type, inputs as pin=source, output. A source is an existing net, a
# role (its output), or reset:core or reset:axi, which take the nearest copy of that reset once
# the spare is chosen. The flops keep polarity: D takes the next state and QN gives its
# complement.
set change [list \
  status_clear_select nand2 [list A $status_write B $write_strobe0] \
  status_clear       nor2   [list A role:status_clear_select B $write_data3_n] \
  read_data_n        inv    [list A $read_data] \
  read_data          oai21  [list A1 $status_read_n A2 {role:u_regs/status[3]} B role:read_data_n] \
  {u_regs/status[3]} axisdf [list D role:status_next] \
  status_keep        nor2   [list A {role:u_regs/status[3]} B role:status_clear] \
  status_set_n       nor2   [list A role:event_held B role:status_keep] \
  status_next        nor2   [list A role:status_set_n B reset:axi] \
  event_enable       nor2   [list A $pack_valid_n B reset:core] \
  event_tail         nand2  [list A $pack_has_tail B $not_to_queue] \
  event_skid         nand2  [list A role:event_enable B $skid_valid] \
  event_next         nor2   [list A role:event_tail B role:event_skid] \
  {event_delay1[3]}  sdf    [list D role:event_next] \
  event_delay2_next  nor2   [list A {role:event_delay1[3]} B reset:core] \
  {event_delay2[3]}  sdf    [list D role:event_delay2_next] \
  event_held         nand2  [list A {role:event_delay1[3]} B {role:event_delay2[3]}] \
  bank1_enable       nand2  [list A $enable_a B $enable_b] \
]
# loads of existing pins that move to a role's output
set moved_loads [list read_data [$read_data_flop findITerm D] bank1_enable [$lower_macro findITerm ce_in]]

# Spares, in the order of the table: the nearest unused one of each type to the pins that it
# joins. Those are the drivers of its inputs and the existing loads that it takes over, as far as
# they are placed, or else the placed roles that it drives. The AXI side comes first, so that its
# loop through the sticky bit stays by the register unit, and the one long net of the change runs
# from the delayed event to the register unit.
set spares [unused_spares $block]
set placed [dict create]
foreach {role type pins} $change {
  set points {}
  foreach {pin source} $pins {
    if {[string match role:* $source]} {
      set source_role [string range $source 5 end]
      if {[dict exists $placed $source_role]} {
        lappend points [inst_xy [dict get $placed $source_role]]
      }
    } elseif {![string match reset:* $source]} {
      lappend points [driver_xy $source]
    }
  }
  if {[dict exists $moved_loads $role]} {
    lappend points [iterm_xy [dict get $moved_loads $role]]
  }
  if {![llength $points]} {
    foreach {other other_type other_pins} $change {
      if {[dict exists $placed $other] && "role:$role" in $other_pins} {
        lappend points [inst_xy [dict get $placed $other]]
      }
    }
  }
  dict set placed $role [take_spare spares $type [centroid $points]]
}

# inputs: an existing net, another role's output, or the nearest copy of a reset
set sources [dict create]
foreach {role type pins} $change {
  set spare [dict get $placed $role]
  foreach {pin source} $pins {
    if {$source eq "reset:core"} {
      set source [nearest_net [equivalent_nets $core_reset] [inst_xy $spare]]
    } elseif {$source eq "reset:axi"} {
      set source [nearest_net [equivalent_nets $axi_reset] [inst_xy $spare]]
    }
    dict set sources $role $pin $source
  }
}

# timing through every tapped net ahead of the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set tapped [dict create]
dict for {role pins} $sources {
  dict for {pin source} $pins {
    if {![string match role:* $source]} {
      dict set tapped [$source getName] $source
    }
  }
}
dict set tapped [$enable_net getName] $enable_net
set before [report_net_paths [dict values $tapped] $timing_corners]
set enable_before [report_pin_paths [list [$lower_macro findITerm ce_in] [$upper_macro findITerm ce_in]] $timing_corners]
global_route -start_incremental

# connections: each used input leaves its tie, and each role's output gets a net of its own
set outputs [dict create]
foreach {role type pins} $change {
  set spare [dict get $placed $role]
  $spare setDoNotTouch 0
  set net [[output_iterm $spare] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block fix_[string map {[ _ ] "" / _} $role]]
    [output_iterm $spare] connect $net
  }
  dict set outputs $role $net
}
foreach {role load} $moved_loads {
  [$load getNet] setDoNotTouch 0
  $load disconnect
  $load connect [dict get $outputs $role]
}
foreach {role type pins} $change {
  set spare [dict get $placed $role]
  set connections {}
  dict for {pin source} [dict get $sources $role] {
    set net [expr {[string match role:* $source] ? [dict get $outputs [string range $source 5 end]] : $source}]
    set iterm [$spare findITerm $pin]
    [$iterm getNet] setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
  }
}

# long nets of the change get BUFx4f spares as repeaters
set repeaters [repeat_long_nets $block [dict values $outputs] spares $fix_gate_reach $fix_repeater_reach]
set change_nets [dict values $outputs]
foreach {spare role} $repeaters {
  lappend change_nets [output_net $spare]
  dict set placed $role $spare
}
puts "repeaters: [expr {[llength $repeaters] / 2}]"

# the map from each register, gate and repeater of the change to its spare, with its final pins
set map [open $results_dir/fix_map.txt w]
puts $map "role spare master x_um y_um pins"
dict for {role spare} $placed {
  set connections {}
  foreach iterm [$spare getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI} || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend connections $pin=[[$iterm getNet] getName]
    }
  }
  lassign [inst_xy $spare] x y
  puts $map [format "%s %s %s %.3f %.3f %s" $role [$spare getName] [[$spare getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $connections ,]]
}
close $map

global_route -end_incremental -congestion_report_file $reports_dir/fix_global_route_congestion.rpt

# The router moves the wires of neighbouring nets to reach a spare's pins, so every net that the
# change does not touch is made special for the route, which holds its wires where they are.
set own [dict create]
foreach net [concat $change_nets [dict values $tapped]] {
  dict set own [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $own [$net getName]] || [regexp {^spare_g\d+_tie_net$} [$net getName]]} continue
  $net setSpecial
  lappend held_nets $net
}
puts "nets held: [llength $held_nets]"
detailed_route -output_drc $reports_dir/fix_detail_route_drc.rpt -verbose 1
foreach net $held_nets {
  $net clearSpecial
}

# do-not-touch marks by the base flow's queries, then the change's own cells and nets
set marks [mark_kept_objects $block]
foreach {role spare} $placed {
  $spare setDoNotTouch 1
}
foreach net $change_nets {
  $net setDoNotTouch 1
}
puts "kept: $marks"

# every net that the change touches, by kind; sign-off's count of rerouted nets must equal it
set touched [dict create]
foreach net $change_nets {
  dict set touched [$net getName] [expr {[string match fix_* [$net getName]] ? "new" : "scan_output"}]
}
dict for {name net} $tapped {
  dict set touched $name tapped
}
foreach {role spare} $placed {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      regexp {^spare_(g\d+)_} [$spare getName] -> group
      dict set touched spare_${group}_tie_net tie
    }
  }
}
set report [open $reports_dir/fix_nets.rpt w]
set kinds [dict create]
dict for {name kind} $touched {
  dict incr kinds $kind
}
puts $report "nets_touched [dict size $touched]"
dict for {kind count} $kinds {
  puts $report "nets_$kind $count"
}
dict for {name kind} $touched {
  puts $report "$kind $name"
}
close $report
puts "nets touched: [dict size $touched] ($kinds)"

check_placement -verbose
check_macros
check_supplies
drt::check_drc -output_file $reports_dir/final_drc.rpt
report_changes $reports_dir/fix_cell_changes.rpt $block $base_cells

write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_power.v

# timing of the tapped nets, the new paths and bank 1's enable after the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set after [report_net_paths [concat [dict values $tapped] $change_nets] $timing_corners]
set enable_after [report_pin_paths [list [$lower_macro findITerm ce_in] [$upper_macro findITerm ce_in]] $timing_corners]
set failures [write_fix_timing $reports_dir/fix_timing.rpt $before $after $enable_before $enable_after \
    $change_nets $timing_corners]
report_corner_slacks $reports_dir/final_timing.rpt $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_limits.rpt
set markers [open $reports_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
set report [open $reports_dir/final_drc_count.rpt w]
puts $report "router_violations $violations"
close $report
if {$violations > 0} {
  lappend failures "$violations router violations"
}
if {[llength $failures]} {
  error "the change misses: [join $failures {; }]"
}
write_db $results_dir/detail_route.odb
