source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
set timing_corners {SS FF}
source flow/libraries.tcl
read_db $results_dir/detail_place.odb
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DHL* DLL* ICG*}

# Ports that meet logic get a buffer at their pin, so that each port switches exactly one buffer
# whatever the logic behind it. Repairs keep these buffers.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $port_buffer]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_sources} continue
  set pins [$net getITerms]
  if {![llength [lmap iterm $pins {
    if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]]} continue
  set index [llength $port_buffers]
  set inner [odb::dbNet_create $block port_net_$index]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
  foreach iterm $pins {
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}] \
      [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
puts "port buffers: [llength $port_buffers]"
global_connect
detailed_placement
# A port whose loads are all buffers or inverters gets no port buffer. Where a settings file asks,
# those loads are kept like the port buffers, since repair can otherwise remove one and leave the
# port on logic. The scan outputs' buffers are left free, because the chains are stitched below.
if {[info exists port_loads_kept] && $port_loads_kept} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_sources} continue
    if {[string match scan_out* [$bterm getName]]} continue
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {$name ni $port_buffers && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend port_buffers $name
      }
    }
  }
  puts "port buffers and kept port loads: [llength $port_buffers]"
}
if {[llength $port_buffers]} {
  set_dont_touch [get_cells $port_buffers]
}

# Registers that a settings file's clock gate clocks, placed far from it by their loads, are moved
# beside it, because the tree balances the gate's whole branch and an outlier makes the gate's own
# clock early against its enable.
if {[info exists gated_register_reach]} {
  foreach {name reach} $gated_register_reach {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      error "clock gate $name is not in the design"
    }
    lassign [$gate getLocation] gate_x gate_y
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set register [$iterm getInst]
      lassign [$register getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) <= $limit} continue
      puts "register [$register getName] of $name moved from $x $y"
      $register setLocation $gate_x $gate_y
      $register setPlacementStatus PLACED
    }
  }
  detailed_placement
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster

# The SRAM clock pins stay on the register tree, which balances them with the registers. The
# macros' clock pins face pin channels without rows, away from the leaf buffers, so every leaf
# buffer that drives a macro is raised to the strongest tree buffer.
set strong_buffer [[ord::get_db] findMaster $clock_root_buffer]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster $strong_buffer
    }
  }
}
detailed_placement
check_placement -verbose

# Scan links between flops of one clock leaf meet hold without a hold cell, while links between
# leaves need one in most cases, since the clock paths part high in the tree. Each chain keeps its
# flops, and is reordered so that the flops of a leaf follow each other, with the leaves in the
# order in which the chain first reaches them.
set chains [dict create]
set order [open $results_dir/scan_chains.txt]
foreach line [split [string trimright [read $order] \n] \n] {
  lassign $line chain name
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "scan flop $name of chain $chain is not in the design"
  }
  dict lappend chains $chain $flop
}
close $order

proc inverter_pair_head {net} {
  set second ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq "" || ![string match INV* [[$second getMaster] getName]]} {
    return NULL
  }
  set middle [[$second findITerm A] getNet]
  if {[llength [$middle getITerms]] != 2} {
    return NULL
  }
  foreach iterm [$middle getITerms] {
    if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set order [open $results_dir/scan_chains_cts.txt w]
set leaf_links 0
dict for {chain flops} $chains {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set flops [concat {*}[dict values $leaves]]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set link 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_${chain}_$link]
      $output connect $previous
    }
    puts $order "$chain [$flop getName]"
    incr link
  }
  # setup repair can remove the chain's own output buffer, and then the buffer that drives the port
  # takes its place
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} {
    foreach iterm [[[$block findBTerm scan_out\[$chain\]] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
  }
  # or turn it into a pair of inverters, whose first one then takes the chain
  if {$buffer eq "NULL"} {
    set buffer [inverter_pair_head [[$block findBTerm scan_out\[$chain\]] getNet]]
  }
  if {$buffer eq "NULL"} {
    error "no buffer drives scan_out\[$chain\]"
  }
  [$buffer findITerm A] connect $previous
  set last [[lindex $flops end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  incr leaf_links [expr {[llength $flops] - [dict size $leaves]}]
}
close $order
puts "scan links within a clock leaf: $leaf_links"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

read_tree_constraints $sdc_func

# drivers of macro input pins, where a settings file asks for them, before the transpose control
# nets are kept
if {[info exists macro_pin_slew_aim]} {
  source flow/macro_drivers.tcl
}

# The arbiter's grant selects the address and enable of every transpose bank, so a hold cell
# between the select and a macro pin would lie on the arbiter path. The nets from each select to
# its macro pins, through any buffers, inverters and delay cells, are kept as they are before any
# repair after the tree, since setup repair mends hold as it goes, and hold repair then delays the
# short paths ahead of the select.
set transpose_control_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_transpose} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr transpose_control_nets
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "transpose control nets kept: $transpose_control_nets"

# timing repair after the tree
unset_dont_use $hold_cells
estimate_parasitics -placement
# where a settings file asks, threshold swaps, which cost no area, go first
if {[info exists setup_swaps_first] && $setup_swaps_first} {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
}
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# spare flops are kept from every later repair once the tree and the chains are final
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops kept: $spare_flops"
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# clock report by clock and corner
estimate_parasitics -placement
report_clock_arrivals $reports_dir/cts_clocks.rpt
report_clock_latency > $reports_dir/cts_latency.rpt
report_clock_skew > $reports_dir/cts_skew.rpt
report_cts -out_file $reports_dir/cts_tree.rpt

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/cts_hold_paths.rpt
report_corner_slacks $reports_dir/cts_timing.rpt $timing_corners

write_db $results_dir/cts.odb
