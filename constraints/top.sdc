# A top sets saddleback_instances to its instances of the block and saddleback_axi_clock to its AXI
# clock before it sources this file.

# AXI4-Lite ports
# Every s_axi_ pin is registered inside the block on clk_axi, which the block's clock gate passes only
# at the clk edges where the registered axi_phase was high. The top drives axi_phase so that these are
# the rising edges of its AXI clock (clk divided by two), but the timing models relate the pins to clk.
# Each path therefore gets two core cycles for setup, counted in clk on the block's side, and a hold
# multiplier of 1 takes the hold check back to the launching edge, which is exactly the block's own
# clk_axi relation. Any other hold multiplier checks hold a core cycle away from that edge.
foreach saddleback_instance $saddleback_instances {
  set saddleback_axi_inputs [get_pins -filter "direction == input" $saddleback_instance/s_axi_*]
  set saddleback_axi_outputs [get_pins -filter "direction == output" $saddleback_instance/s_axi_*]
  set_multicycle_path 2 -setup -end -from [get_clocks $saddleback_axi_clock] -to $saddleback_axi_inputs
  set_multicycle_path 1 -hold -end -from [get_clocks $saddleback_axi_clock] -to $saddleback_axi_inputs
  set_multicycle_path 2 -setup -start -through $saddleback_axi_outputs -to [get_clocks $saddleback_axi_clock]
  set_multicycle_path 1 -hold -start -through $saddleback_axi_outputs -to [get_clocks $saddleback_axi_clock]
}
