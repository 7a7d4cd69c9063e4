source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
source flow/libraries.tcl
read_db $results_dir/spares.odb
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DHL* DLL* ICG*}

global_placement -timing_driven -density $place_density

# clock domain of each scan flop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_domain {iterm} {
  set trail {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [expr {"axi" in $trail ? "axi" : "core"}]
      }
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match *u_axi_clock_gate* [$inst getName]]} {
        lappend trail axi
      }
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock of [$inst getName] passes a $master"
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_flops {}
set axi_flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set entry [concat [list $inst] [center $inst]]
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  if {![dict exists $domains $clock_net]} {
    dict set domains $clock_net [clock_domain $clock_pin]
  }
  if {[dict get $domains $clock_net] eq "axi"} {
    lappend axi_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# chains by location: the core flops are cut into strips of equal count from west to east, one chain
# each, and the AXI flops take the last chain alone, so that no chain crosses between the domains.
# Within a strip a chain runs north along its west half and back south along its east half, so it
# starts and ends near the scan pins on the south edge.
proc snake {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set up [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  concat $up $down
}

set core_chains [expr {[llength $axi_flops] ? $scan_chains - 1 : $scan_chains}]
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {([llength $core_flops] * ($chain + 1)) / $core_chains}]
  lappend chains [snake [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
}
if {[llength $axi_flops]} {
  lappend chains [snake $axi_flops]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc remove_unloaded {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      return
    }
    lappend nets $net
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$net getBTerms]]} continue
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    } elseif {[llength [$net getITerms]] == [llength $drivers]} {
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set order [open $results_dir/scan_chains.txt w]
set summary [open $reports_dir/scan_chains.rpt w]
puts $summary "chain domain length"
set chain 0
foreach entries $chains {
  set domain [expr {$chain < $core_chains ? "core" : "axi"}]
  set previous [port_net scan_in\[$chain\]]
  set link 0
  foreach entry $entries {
    set flop [lindex $entry 0]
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

  # the RTL ties each scan output low; that tie and what fed only it give way to a buffer behind
  # the chain's last flop.
  set out_net [port_net scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      remove_unloaded [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [lrange [lindex $entries end] 1 2] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $summary "$chain $domain [llength $entries]"
  incr chain
}
close $order
close $summary
global_connect

# buffer trees for scan_en and other wide nets
set_max_fanout $max_fanout [current_design]
repair_design -case_ports

write_db $results_dir/global_place.odb
