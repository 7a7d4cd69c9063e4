# times in ps, loads in fF

# shift clock
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: every scan flop takes its scan input and every clock gate is held open, so the AXI
# registers shift on clk itself and clk_axi is not created in this mode.
set_case_analysis 1 [get_ports scan_en]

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

# every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$shift_edge -max 4000 $inputs
set_input_delay {*}$shift_edge -min 0 $inputs
set_output_delay {*}$shift_edge -max 4000 $outputs
set_output_delay {*}$shift_edge -min 0 $outputs
