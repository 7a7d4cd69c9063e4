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

# The changed RTL is laid out afresh in the base's footprint, so that a top can place either: the
# same outline, pins, pin order and ports as release 1.2's routed base.
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "ports", "outline"]
reason = "the changed RTL is laid out afresh in release 1.2's footprint, which every top of the block places"

# setup margin that the block promises to a top, as the integration notes state
[[goal]]
figure = "setup_slack_ns"
min = 0.050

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


# faults planted in the revision's own checks

[[fault]]
name = "fix_utilization_ceiling_55"
build = "echo 'set max_utilization 55' >> eco/fix_layout_settings.tcl"
command = "python3 scripts/check_targets.py --results build/saddleback_fix --settings flow/settings.tcl eco/fix_layout_settings.tcl"
says = "FAIL utilization"
needs = ["build/saddleback_fix/final.def", "build/saddleback_fix/final.v"]

[[fault]]
name = "fix_lef_pin_missing"
build = "sed -i '/^  PIN sao_valid$/,/^  END sao_valid$/d' build/views/saddleback_fix/saddleback.lef"
command = "python3 scripts/check_views.py --views build/views/saddleback_fix --results build/saddleback_fix --same-pins-as build/views/saddleback"
says = "against build/views/saddleback: 1 pins missing, first sao_valid"
needs = ["build/saddleback_fix/final.def", "build/views/saddleback_fix/saddleback.gds",
         "build/views/saddleback_fix/saddleback.lef", "build/views/saddleback_fix/saddleback.v",
         "build/views/saddleback_fix/saddleback_power.v", "build/views/saddleback_fix/pin_order.txt",
         "build/views/saddleback_fix/saddleback_scan.txt", "build/views/saddleback_fix/saddleback_SS.lib",
         "build/views/saddleback_fix/saddleback_TT.lib", "build/views/saddleback_fix/saddleback_FF.lib",
         "build/views/saddleback_fix/saddleback_SS.spef", "build/views/saddleback_fix/saddleback_FF.spef",
         "build/views/saddleback_fix/saddleback_func.sdc", "build/views/saddleback_fix/saddleback_shift.sdc",
         "build/views/saddleback/saddleback.gds", "build/views/saddleback/saddleback.lef",
         "build/views/saddleback/saddleback.v", "build/views/saddleback/saddleback_power.v",
         "build/views/saddleback/pin_order.txt", "build/views/saddleback/saddleback_scan.txt",
         "build/views/saddleback/saddleback_SS.lib", "build/views/saddleback/saddleback_TT.lib",
         "build/views/saddleback/saddleback_FF.lib", "build/views/saddleback/saddleback_SS.spef",
         "build/views/saddleback/saddleback_FF.spef", "build/views/saddleback/saddleback_func.sdc",
         "build/views/saddleback/saddleback_shift.sdc"]

[[fault]]
name = "fix_scan_view_flops_swapped"
build = "python3 tests/faults/swap_scan_flops.py build/views/saddleback_fix/saddleback_scan.txt 3 10"
command = "python3 scripts/check_views.py --views build/views/saddleback_fix --results build/saddleback_fix"
says = "saddleback_scan.txt: chain 3 differs from the netlist"
needs = ["build/saddleback_fix/final.def", "build/views/saddleback_fix/saddleback.gds",
         "build/views/saddleback_fix/saddleback.lef", "build/views/saddleback_fix/saddleback.v",
         "build/views/saddleback_fix/saddleback_power.v", "build/views/saddleback_fix/pin_order.txt",
         "build/views/saddleback_fix/saddleback_scan.txt", "build/views/saddleback_fix/saddleback_SS.lib",
         "build/views/saddleback_fix/saddleback_TT.lib", "build/views/saddleback_fix/saddleback_FF.lib",
         "build/views/saddleback_fix/saddleback_SS.spef", "build/views/saddleback_fix/saddleback_FF.spef",
         "build/views/saddleback_fix/saddleback_func.sdc", "build/views/saddleback_fix/saddleback_shift.sdc"]

# the footprint that the frozen check compares with is release 1.2's base, rebuilt by make
[[fault]]
name = "base_not_release_12"
build = "python3 tests/faults/move_component.py build/saddleback/final.def spare_g012_nand2_0 --dx 0.54"
command = "make check_base -o build/saddleback/detail_route.odb -o build/saddleback/synth.v"
says = "the rebuilt base differs from release 1.2's"
needs = ["build/saddleback/final.def", "build/saddleback/final.v", "build/saddleback/final_power.v",
         "build/saddleback/synth.v"]
