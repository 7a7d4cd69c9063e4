include = "signoff/saddleback_fix.limits.toml"
design = "eco/fix_design.json"

[vars]
results = "build/saddleback_fix"
base = "build/saddleback"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# The change is made in metal on the routed base of release 1.2: the same cells in the same places,
# fill included, the same clock tree, pins, ports and outline, and the power-only layers and their
# vias untouched.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "ports", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# the nets that the change touches: 17 new nets (14 of its gates, 3 of its repeaters), 3 spare flops'
# scan outputs that now also feed logic, 15 existing nets tapped or split and 7 spare groups' tie nets
[[goal]]
figure = "nets_rerouted"
max = 42

# hold margin that the top can rely on, kept inside the block because flat timing at the top reads
# hold a few ps worse than the block's own sign-off
[[goal]]
figure = "hold_slack_ns"
min = 0.015

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification's section Registers states"

[[allow]]
what = "unread_input"
names = ["dec_side[21]", "dec_side[22]", "dec_side[23]", "dec_side[24]", "dec_side[25]", "dec_side[26]",
         "dec_side[27]", "dec_side[28]", "dec_side[29]", "dec_side[30]", "dec_side[31]"]
reason = "side-band bits 31 to 21 are reserved and ignored, as the interface specification's section Decoder side band states"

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


# faults planted in the change's own checks

[[fault]]
name = "base_not_release_12"
build = "python3 tests/faults/move_component.py build/saddleback/final.def spare_g012_nand2_0 --dx 0.54"
command = "make check_base -o build/saddleback/detail_route.odb -o build/saddleback/synth.v"
says = "the rebuilt base differs from release 1.2's"
needs = ["build/saddleback/final.def", "build/saddleback/final.v", "build/saddleback/final_power.v",
         "build/saddleback/synth.v"]

[[fault]]
name = "fix_hold_aim_200"
patch = "tests/faults/fix_hold_aim_200.patch"
command = "make fix FIX_RESULTS=build/faults/fix -o build/saddleback/detail_route.odb -o build/saddleback/synth.v"
says = "the change misses"
needs = ["build/saddleback/detail_route.odb", "build/saddleback/final.def", "build/saddleback/final.v",
         "build/saddleback/final_power.v", "build/saddleback/synth.v"]

[[fault]]
name = "map_names_wrong_spare"
build = "python3 tests/faults/rename_map_spare.py build/saddleback_fix/fix_map.txt event_tail spare_g012_nand2_0"
command = "python3 scripts/check_spares.py --results build/saddleback --fix build/saddleback_fix"
says = "but not in the map"
needs = ["build/saddleback/final.def", "build/saddleback/final.v", "build/saddleback/spares.txt",
         "build/saddleback/scan_chains_cts.txt", "build/saddleback_fix/final.def", "build/saddleback_fix/final.v",
         "build/saddleback_fix/fix_map.txt"]

[[fault]]
name = "scan_view_used_spare_unmarked"
build = "python3 tests/faults/mark_scan_flop.py build/views/saddleback_fix/saddleback_scan.txt spare_g010_sdf_0 yes"
command = "python3 scripts/check_views.py --views build/views/saddleback_fix --results build/saddleback_fix"
says = "is marked yes, the netlist gives used"
needs = ["build/saddleback_fix/final.def", "build/views/saddleback_fix/saddleback.gds",
         "build/views/saddleback_fix/saddleback.lef", "build/views/saddleback_fix/saddleback.v",
         "build/views/saddleback_fix/saddleback_power.v", "build/views/saddleback_fix/pin_order.txt",
         "build/views/saddleback_fix/saddleback_scan.txt", "build/views/saddleback_fix/saddleback_SS.lib",
         "build/views/saddleback_fix/saddleback_TT.lib", "build/views/saddleback_fix/saddleback_FF.lib",
         "build/views/saddleback_fix/saddleback_SS.spef", "build/views/saddleback_fix/saddleback_FF.spef",
         "build/views/saddleback_fix/saddleback_func.sdc", "build/views/saddleback_fix/saddleback_shift.sdc"]
