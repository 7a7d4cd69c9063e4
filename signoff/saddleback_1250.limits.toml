kind = "block"
kit = "asap7"

# 1.25 GHz speed grade of the block, on the same outline and pins as the base revision

# twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power at full load, scaled from the 1.1 GHz figures (2.5 and 1.0 mW) by 1.25/1.1 and rounded up
[power.macro_mw]
fakeram_256x128 = 2.85
fakeram7_256x32 = 1.14
fakeram_256x64 = 1.14

# core clock, 1.25 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, 625 MHz, gated from the core clock
[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

# The port budgets stay those of the 1.1 GHz grade in picoseconds: the top's routes to the block
# do not shorten with the block's clock, so the block takes the whole of the shorter cycle.

# decoder input, west edge
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# SAO output, east edge
[[timing.port]]
name = ["sao_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# spill and fill, south edge
[[timing.port]]
name = ["spill_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# AXI4-Lite, south edge, against clk_axi
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]

# clock phase, reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# one CTB in at most 420 cycles without spill or backpressure
[[goal]]
figure = "bench_ctb_cycles"
max = 420

# the outline fixed at RTL freeze: 56% utilization at about 1.4:1
[[goal]]
figure = "die_area_um2"
max = 75560
