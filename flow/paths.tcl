# worst paths, the arbiter path and the transpose read path of one revision, mode and corner,
# timed on the delivered netlist and parasitics
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set top $::env(DESIGN_TOP)
set out_dir $::env(PATHS_DIR)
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
read_sdc $view_dir/${top}_$mode.sdc

set fields {slew cap input_pins fanout}
set prefix $out_dir/${mode}_$corner

# ten worst endpoints each way
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $prefix.setup_end.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $prefix.hold_end.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields $fields > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields $fields > $prefix.hold.rpt

# The arbiter path of each bank ends at the enables and address of its pair, and the read path
# starts at the pair's clock and ends at the horizontal filter's input word.
proc heading {file text} {
  set channel [open $file a]
  puts $channel "== $text"
  close $channel
}

file delete $prefix.banks.rpt
set filter_words [get_cells u_hfilter/g_data_entry*word*]
set back_words [get_cells u_vfilter/u_readback_buffer/g_entry*data*]
for {set bank 0} {$bank < 4} {incr bank} {
  set inputs {}
  foreach half {upper lower} {
    set macro [get_cells "u_transpose/g_bank\[$bank\].u_$half/u_macro"]
    foreach pin {addr_in[*] ce_in we_in} {
      set inputs [concat $inputs [get_pins -of_objects $macro -filter "lib_pin_name =~ $pin"]]
    }
    set outputs [get_pins -of_objects $macro -filter "lib_pin_name =~ rd_out*"]
    heading $prefix.banks.rpt "bank $bank $half: read path"
    report_checks -path_delay max -from $macro -through $outputs -to $filter_words -fields $fields >> $prefix.banks.rpt
    heading $prefix.banks.rpt "bank $bank $half: read-back path"
    report_checks -path_delay max -from $macro -through $outputs -to $back_words -fields $fields >> $prefix.banks.rpt
  }
  heading $prefix.banks.rpt "bank $bank: arbiter path (setup)"
  report_checks -path_delay max -to $inputs -fields $fields >> $prefix.banks.rpt
  heading $prefix.banks.rpt "bank $bank: macro inputs (hold)"
  report_checks -path_delay min -to $inputs -fields $fields >> $prefix.banks.rpt
  heading $prefix.banks.rpt "bank $bank: ten worst macro inputs (setup)"
  report_checks -path_delay max -to $inputs -group_path_count 10 -endpoint_path_count 1 -format end >> $prefix.banks.rpt
  heading $prefix.banks.rpt "bank $bank: ten worst macro inputs (hold)"
  report_checks -path_delay min -to $inputs -group_path_count 10 -endpoint_path_count 1 -format end >> $prefix.banks.rpt
}

# hold cells, and those that drive a transpose macro pin
set hold_cells [get_cells -filter "ref_name =~ HB*"]
puts "hold cells [llength $hold_cells]"
set driven [dict create control 0 data 0]
foreach macro [get_cells -filter "ref_name =~ fakeram*" u_transpose/*] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set kind [expr {[string match wd_in* [get_property $pin lib_pin_name]] ? "data" : "control"}]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[string match HB* [get_property [get_cells -of_objects $driver] ref_name]]} {
        dict incr driven $kind
      }
    }
  }
}
puts "transpose macro pins driven by a hold cell: control [dict get $driven control], data [dict get $driven data]"
puts "setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
puts "end of paths"
