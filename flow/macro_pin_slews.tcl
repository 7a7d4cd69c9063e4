# slew at every macro input pin on the delivered netlist and parasitics, against the macros' range
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set top $::env(DESIGN_TOP)
set limit $::env(MACRO_PIN_SLEW_LIMIT)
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

set rows {}
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
if {![llength $rows]} {
  error "no macro input pin found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over [lmap row $rows { if {[lindex $row 0] > $limit} { set row } else continue }]

puts "corner $corner, limit $limit ps"
puts "ten worst macro input pins"
foreach row [lrange $rows 0 9] {
  puts "  [format %6.1f [lindex $row 0]] ps  [lindex $row 1]"
}
puts "macro input pins [llength $rows], above the limit [llength $over]"
puts "end of macro pins"
