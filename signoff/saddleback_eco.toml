include = "signoff/saddleback_eco.limits.toml"
design = "eco/fix_design.json"

[vars]
results = "build/saddleback_eco"
base = "build/saddleback_fix"

[files]
synth = "$base/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification's section Registers states"

[[allow]]
what = "unread_input"
names = ["dec_side[21]", "dec_side[22]", "dec_side[23]", "dec_side[24]", "dec_side[25]", "dec_side[26]",
         "dec_side[27]", "dec_side[28]", "dec_side[29]", "dec_side[30]", "dec_side[31]"]
reason = "side-band bits 31 to 21 are reserved and ignored, as the interface specification's section Decoder side band states"

# The ECO starts from the routed base with the metal change of release 1.3. Its clock tree, outline,
# ports, function and every pin but the SAO pins, which move to the north edge, stay as they are.
[frozen]
start = "$base/final.def"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
except = ["sao_*"]
reason = "the SAO pins move to the east half of the north edge, as the ECO requires"

# at most 1,500 cells added, resized, moved or removed
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 1500

# hold margin that the top can rely on, kept inside the block because flat timing at the top reads
# hold a few ps worse than the block's own sign-off
[[goal]]
figure = "hold_slack_ns"
min = 0.015

# one feed point per bump, 50 um apart on each rail, VSS offset by 25 um
[power]
sources.VDD = [
    ["M9", 114.660, 114.660],
    ["M9", 114.660, 14.660],
    ["M9", 114.660, 164.660],
    ["M9", 114.660, 214.660],
    ["M9", 114.660, 64.660],
    ["M9", 14.660, 114.660],
    ["M9", 14.660, 14.660],
    ["M9", 14.660, 164.660],
    ["M9", 14.660, 214.660],
    ["M9", 14.660, 64.660],
    ["M9", 164.660, 114.660],
    ["M9", 164.660, 14.660],
    ["M9", 164.660, 164.660],
    ["M9", 164.660, 214.660],
    ["M9", 164.660, 64.660],
    ["M9", 214.660, 114.660],
    ["M9", 214.660, 14.660],
    ["M9", 214.660, 164.660],
    ["M9", 214.660, 214.660],
    ["M9", 214.660, 64.660],
    ["M9", 264.660, 114.660],
    ["M9", 264.660, 14.660],
    ["M9", 264.660, 164.660],
    ["M9", 264.660, 214.660],
    ["M9", 264.660, 64.660],
    ["M9", 314.660, 114.660],
    ["M9", 314.660, 14.660],
    ["M9", 314.660, 164.660],
    ["M9", 314.660, 214.660],
    ["M9", 314.660, 64.660],
    ["M9", 64.660, 114.660],
    ["M9", 64.660, 14.660],
    ["M9", 64.660, 164.660],
    ["M9", 64.660, 214.660],
    ["M9", 64.660, 64.660],
]
sources.VSS = [
    ["M9", 139.660, 139.660],
    ["M9", 139.660, 189.660],
    ["M9", 139.660, 39.660],
    ["M9", 139.660, 89.660],
    ["M9", 189.660, 139.660],
    ["M9", 189.660, 189.660],
    ["M9", 189.660, 39.660],
    ["M9", 189.660, 89.660],
    ["M9", 239.660, 139.660],
    ["M9", 239.660, 189.660],
    ["M9", 239.660, 39.660],
    ["M9", 239.660, 89.660],
    ["M9", 289.660, 139.660],
    ["M9", 289.660, 189.660],
    ["M9", 289.660, 39.660],
    ["M9", 289.660, 89.660],
    ["M9", 39.660, 139.660],
    ["M9", 39.660, 189.660],
    ["M9", 39.660, 39.660],
    ["M9", 39.660, 89.660],
    ["M9", 89.660, 139.660],
    ["M9", 89.660, 189.660],
    ["M9", 89.660, 39.660],
    ["M9", 89.660, 89.660],
]

# faults planted in the ECO's own checks

[[fault]]
name = "sao_budget_470"
patch = "tests/faults/eco_sao_budget_470.patch"
command = "make eco ECO_RESULTS=build/faults/eco FLOW_THREADS=4 -o build/saddleback_fix/detail_route.odb -o build/saddleback_fix/pin_order.txt"
says = "under the ECO's budget of 480 ps"
needs = ["build/saddleback_fix/detail_route.odb", "build/saddleback_fix/pin_order.txt"]

[[fault]]
name = "clock_buffer_moved"
build = "python3 tests/faults/move_component.py build/saddleback_eco/final.def clkbuf_ --prefix --dx 0.54"
command = "python3 scripts/compare_clock_tree.py build/saddleback_fix/final.def build/saddleback_eco/final.def --clock clk --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/fakeram*.lef"
says = "clock tree differs in"
needs = ["build/saddleback_fix/final.def", "build/saddleback_eco/final.def"]

[[fault]]
name = "slot_macro_moved"
build = "python3 tests/faults/move_component.py build/saddleback_eco/final.def 'u_line_store/g_slot[5].u_sram/u_macro' --dx 1.08"
command = "python3 scripts/compare_macros.py build/saddleback_fix/final.def build/saddleback_eco/final.def --lef $FLOW_HOME/platforms/asap7/lef/fakeram*.lef --count 22"
says = "macros differ from the base"
needs = ["build/saddleback_fix/final.def", "build/saddleback_eco/final.def"]

[[fault]]
name = "transpose_macro_flipped"
build = "python3 tests/faults/move_component.py build/saddleback_eco/final.def 'u_transpose/g_bank[2].u_upper/u_macro' --orient FN"
command = "python3 scripts/compare_macros.py build/saddleback_fix/final.def build/saddleback_eco/final.def --lef $FLOW_HOME/platforms/asap7/lef/fakeram*.lef --count 22"
says = "macros differ from the base"
needs = ["build/saddleback_fix/final.def", "build/saddleback_eco/final.def"]

[[fault]]
name = "spare_moved_by_eco"
build = "python3 tests/faults/move_component.py build/saddleback_eco/final.def spare_ --prefix --dx 0.54"
command = "python3 scripts/check_spares.py --results build/saddleback_fix --eco build/saddleback_eco"
says = "differs from the base"
needs = ["build/saddleback_fix/final.def", "build/saddleback_fix/final.v", "build/saddleback_fix/spares.txt",
         "build/saddleback_fix/scan_chains_cts.txt", "build/saddleback_eco/final.def", "build/saddleback_eco/final.v"]
