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
puts "checks of the constraints (nothing listed below means none failed)"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "end of checks"
