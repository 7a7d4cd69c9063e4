include = "signoff/saddleback_1250.limits.toml"
design = "grade/design.json"

[vars]
results = "build/saddleback_1250"
fix = "build/saddleback_fix"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["grade/func.sdc"]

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

# The grade is laid out afresh, and a top drops it in where it places the 1.1 GHz base revision:
# the same outline, pins, pin order and ports as that revision's routed layout.
[frozen]
start = "$fix/final.def"
keep = ["pins", "pin_order", "ports", "outline"]
reason = "the 1.25 GHz grade takes the footprint of the 1.1 GHz base revision, so that a top can place either"

# setup margin that the grade promises to a top, as the integration notes state
[[goal]]
figure = "setup_slack_ns"
min = 0.025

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


# faults planted in the grade's own checks

# faults planted in the grade's own checks

[[fault]]
name = "grade_utilization_ceiling_55"
build = "sed -i 's/^set max_utilization 58$/set max_utilization 55/' grade/settings.tcl"
command = "python3 scripts/check_targets.py --results build/saddleback_1250 --settings flow/settings.tcl grade/settings.tcl"
says = "FAIL utilization"
needs = ["build/saddleback_1250/final.def", "build/saddleback_1250/final.v"]

[[fault]]
name = "grade_write_data_driver_weakened"
build = "python3 tests/faults/weaken_driver.py build/views/saddleback_1250/saddleback.v --shared 6"
command = "make macro_pins MACRO_PIN_NAMES=saddleback_1250"
says = "FAIL saddleback_1250: macro input pins above 227 ps"
needs = ["build/views/saddleback_1250/saddleback.v", "build/views/saddleback_1250/saddleback_SS.spef",
         "build/views/saddleback_1250/saddleback_func.sdc"]

[[fault]]
name = "grade_lef_pin_missing"
build = "sed -i '/^  PIN sao_valid$/,/^  END sao_valid$/d' build/views/saddleback_1250/saddleback.lef"
command = "python3 scripts/check_views.py --views build/views/saddleback_1250 --results build/saddleback_1250 --same-pins-as build/views/saddleback_fix"
says = "against build/views/saddleback_fix: 1 pins missing, first sao_valid"
needs = ["build/saddleback_1250/final.def", "build/views/saddleback_1250/saddleback.gds",
         "build/views/saddleback_1250/saddleback.lef", "build/views/saddleback_1250/saddleback.v",
         "build/views/saddleback_1250/saddleback_power.v", "build/views/saddleback_1250/pin_order.txt",
         "build/views/saddleback_1250/saddleback_scan.txt", "build/views/saddleback_1250/saddleback_SS.lib",
         "build/views/saddleback_1250/saddleback_TT.lib", "build/views/saddleback_1250/saddleback_FF.lib",
         "build/views/saddleback_1250/saddleback_SS.spef", "build/views/saddleback_1250/saddleback_FF.spef",
         "build/views/saddleback_1250/saddleback_func.sdc", "build/views/saddleback_1250/saddleback_shift.sdc",
         "build/views/saddleback_fix/saddleback.gds", "build/views/saddleback_fix/saddleback.lef",
         "build/views/saddleback_fix/saddleback.v", "build/views/saddleback_fix/saddleback_power.v",
         "build/views/saddleback_fix/pin_order.txt", "build/views/saddleback_fix/saddleback_scan.txt",
         "build/views/saddleback_fix/saddleback_SS.lib", "build/views/saddleback_fix/saddleback_TT.lib",
         "build/views/saddleback_fix/saddleback_FF.lib", "build/views/saddleback_fix/saddleback_SS.spef",
         "build/views/saddleback_fix/saddleback_FF.spef", "build/views/saddleback_fix/saddleback_func.sdc",
         "build/views/saddleback_fix/saddleback_shift.sdc"]
