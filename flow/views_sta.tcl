# the delivered netlist, parasitics and functional constraints, timed with the kit's libraries alone
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set top $::env(DESIGN_TOP)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $view_dir/$top.v
link_design $top
read_spef $view_dir/${top}_$corner.spef
read_sdc $view_dir/${top}_func.sdc

puts "corner $corner"
puts "setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# worst slack of the paths from and to each port group, which the check of a top against the
# timing models prints beside its own
set port_groups {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name eq "clk"} continue
  set group others
  foreach prefix {dec_ sao_ spill_ fill_ s_axi_} {
    if {[string match $prefix* $name]} {
      set group $prefix
      break
    }
  }
  dict lappend port_groups "$group [get_property $port direction]" $port
}
foreach group {dec_ sao_ spill_ fill_ s_axi_ others} {
  set selections {}
  foreach {direction option} {input -from output -to} {
    if {[dict exists $port_groups "$group $direction"]} {
      lappend selections [list $option [dict get $port_groups "$group $direction"]]
    }
  }
  set figures {}
  foreach delay {max min} {
    set slacks {}
    foreach selection $selections {
      foreach path_end [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        lappend slacks [get_property $path_end slack]
      }
    }
    lappend figures [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  }
  puts "port group $group setup [lindex $figures 0] hold [lindex $figures 1]"
}

# ports that no constrained path starts or ends at, such as unloaded inputs and constant outputs
set untimed {}
foreach port [get_ports *] {
  if {[get_name $port] ne "clk" && [get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF"} {
    lappend untimed [get_name $port]
  }
}
puts "ports without a path: [join [lsort -dictionary $untimed]]"

puts "checks of the constraints (nothing listed below means none failed)"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "end of checks"
