# times in ps, loads in fF

# Functional mode of the 1.25 GHz grade: the base's functional constraints with the core clock at
# 800 ps and the control ports at 40% of it. Every other port budget stays as in the base in
# picoseconds, since the top's routes to the block do not shorten with the block's clock.

# core clock
create_clock -name clk -period 800 [get_ports clk]

# the AXI clock is a generated clock on an inner pin: the gate passes every second core pulse,
# selected by the registered axi_phase, so clk_axi rises on clk edges 1, 3, 5 and falls after one high phase.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name clk_axi -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode, so the scan-enable net holds every scan flop on its data input
# and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

# drive and load at the block's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival clk_axi]

# decoder input, west edge
if {![info exists dec_input_delay]} {
  set dec_input_delay 365
}
set decoder_in [get_ports {dec_valid dec_data[*] dec_side[*]}]
set decoder_out [get_ports dec_ready]
set_input_delay {*}$core_edge -max $dec_input_delay $decoder_in
set_input_delay {*}$core_edge -min 0 $decoder_in
set_output_delay {*}$core_edge -max 365 $decoder_out
set_output_delay {*}$core_edge -min 0 $decoder_out

# SAO output, east edge
if {![info exists sao_output_delay]} {
  set sao_output_delay 365
}
set sao_in [get_ports sao_ready]
set sao_out [get_ports {sao_valid sao_data[*] sao_tag[*]}]
set_input_delay {*}$core_edge -max 365 $sao_in
set_input_delay {*}$core_edge -min 0 $sao_in
set_output_delay {*}$core_edge -max $sao_output_delay $sao_out
set_output_delay {*}$core_edge -min 0 $sao_out

# spill and fill, south edge
set memory_in [get_ports {spill_ready fill_valid fill_data[*] fill_index[*]}]
set memory_out [get_ports {spill_valid spill_data[*] spill_index[*] fill_ready}]
set_input_delay {*}$core_edge -max 410 $memory_in
set_input_delay {*}$core_edge -min 0 $memory_in
set_output_delay {*}$core_edge -max 410 $memory_out
set_output_delay {*}$core_edge -min 0 $memory_out

# AXI4-Lite and its reset, south edge
set axi_in [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                       s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                        s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_edge -max 820 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 820 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out

# clock phase, core reset and scan, 40% of the period (320 ps)
set control_in [get_ports {axi_phase rst_n scan_en scan_in[*]}]
set control_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max 320 $control_in
set_input_delay {*}$core_edge -min 0 $control_in
set_output_delay {*}$core_edge -max 320 $control_out
set_output_delay {*}$core_edge -min 0 $control_out
