include = "signoff/saddleback.limits.toml"
design = "design.json"

[vars]
results = "build/saddleback"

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

# faults planted in the own checks

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/damage_netlist.py build/saddleback/final.v cut-scan-in build/saddleback/scan_chains_cts.txt 5 800"
command = "python3 scripts/scan_shift_sim.py --results build/saddleback --chains build/saddleback/scan_chains_cts.txt --out build/faults/scan"
says = "is missing or unconnected"
needs = ["build/saddleback/final.v", "build/saddleback/scan_chains_cts.txt"]

[[fault]]
name = "sao_valid_never_reset"
build = "python3 tests/faults/damage_netlist.py build/saddleback/final.v feed-back sao_valid"
command = "python3 scripts/xprop_sim.py --results build/saddleback --out build/faults/xprop"
says = "FAIL unknown in"
needs = ["build/saddleback/final.v"]

[[fault]]
name = "slvt_share_33"
build = "python3 tests/faults/raise_slvt.py build/saddleback/final.def build/saddleback/final.v --share 33"
command = "python3 scripts/check_targets.py --results build/saddleback"
says = "FAIL SLVT share of instances"
needs = ["build/saddleback/final.def", "build/saddleback/final.v"]

[[fault]]
name = "transpose_macro_off_north_edge"
build = "python3 tests/faults/move_component.py build/saddleback/placed.def 'u_transpose/g_bank[2].u_upper/u_macro' --dy -5.4"
command = "python3 scripts/check_floorplan.py --results build/saddleback --settings flow/settings.tcl"
says = "is not flush with the north edge"
needs = ["build/saddleback/placed.def", "build/saddleback/pin_order.txt", "build/saddleback/reports/floorplan.rpt",
         "build/saddleback/reports/scan_chains.rpt"]

[[fault]]
name = "lef_view_pin_missing"
build = "sed -i '/^  PIN sao_valid$/,/^  END sao_valid$/d' build/views/saddleback/saddleback.lef"
command = "python3 scripts/check_views.py --views build/views/saddleback --results build/saddleback"
says = "saddleback.lef: 1 ports missing, first sao_valid"
needs = ["build/saddleback/final.def", "build/views/saddleback/saddleback.gds", "build/views/saddleback/saddleback.lef",
         "build/views/saddleback/saddleback.v", "build/views/saddleback/saddleback_power.v",
         "build/views/saddleback/pin_order.txt", "build/views/saddleback/saddleback_scan.txt",
         "build/views/saddleback/saddleback_SS.lib",
         "build/views/saddleback/saddleback_TT.lib", "build/views/saddleback/saddleback_FF.lib",
         "build/views/saddleback/saddleback_SS.spef", "build/views/saddleback/saddleback_FF.spef",
         "build/views/saddleback/saddleback_func.sdc", "build/views/saddleback/saddleback_shift.sdc"]

[[fault]]
name = "view_sdc_output_delays_dropped"
build = "sed -i '/^set_output_delay/d' build/views/saddleback/saddleback_func.sdc"
command = "make views_timing VIEWS_TIMING_NAMES=saddleback"
says = "unconstrained endpoints"
needs = ["build/views/saddleback/saddleback.v", "build/views/saddleback/saddleback_SS.spef",
         "build/views/saddleback/saddleback_FF.spef", "build/views/saddleback/saddleback_func.sdc"]

[[fault]]
name = "scan_view_flops_swapped"
build = "python3 tests/faults/swap_scan_flops.py build/views/saddleback/saddleback_scan.txt 3 10"
command = "python3 scripts/check_views.py --views build/views/saddleback --results build/saddleback"
says = "saddleback_scan.txt: chain 3 differs from the netlist"
needs = ["build/saddleback/final.def", "build/views/saddleback/saddleback.gds", "build/views/saddleback/saddleback.lef",
         "build/views/saddleback/saddleback.v", "build/views/saddleback/saddleback_power.v",
         "build/views/saddleback/pin_order.txt", "build/views/saddleback/saddleback_scan.txt",
         "build/views/saddleback/saddleback_SS.lib", "build/views/saddleback/saddleback_TT.lib",
         "build/views/saddleback/saddleback_FF.lib", "build/views/saddleback/saddleback_SS.spef",
         "build/views/saddleback/saddleback_FF.spef", "build/views/saddleback/saddleback_func.sdc",
         "build/views/saddleback/saddleback_shift.sdc"]

[[fault]]
name = "spare_input_used"
build = "python3 tests/faults/use_spare.py build/saddleback/final.def build/saddleback/final.v 'spare_g*_nand2_*' A dec_valid"
command = "python3 scripts/check_spares.py --results build/saddleback"
says = "not its group's tie"
needs = ["build/saddleback/final.def", "build/saddleback/final.v", "build/saddleback/spares.txt",
         "build/saddleback/scan_chains_cts.txt"]
