# a top of one instance of the block, timed against the level's timing model of one corner
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_MODEL)
set top_dir $::env(TOP_DIR)
set top_sdc $::env(TOP_SDC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# the kit's buffers for the port drivers, then the model
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $model

read_verilog $top_dir/top.v
link_design saddleback_top
read_sdc $top_dir/top_$corner.sdc
if {$top_sdc ne ""} {
  set saddleback_instances [lmap cell [get_cells -filter "ref_name == saddleback" *] {get_full_name $cell}]
  set saddleback_axi_clock clk_axi
  read_sdc $top_sdc
}

# the worst path of every port each way, with its launch and capture edges
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach delay {max min} {
  report_checks -path_delay $delay -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded > $top_dir/inputs_$delay.rpt
  report_checks -path_delay $delay -to $outputs -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded > $top_dir/outputs_$delay.rpt
}

puts "corner $corner"
puts "clock pin checks"
report_check_types -min_period -min_pulse_width
puts "end of clock pin checks"
puts "unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints
puts "end of checks"
