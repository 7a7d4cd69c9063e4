lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# RVT first, then the faster twins
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan, and flops and clock
# gates stay RVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
              DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}

# a higher price on leaky twins keeps the SLVT share under its limit.
set_layout_estimate -figures {leak_price 0.15}

read_rtl -top $top {*}$rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_flatten_separator /

# the units stay as modules so that their cells can be counted
set_keep_hierarchy -in_place sb_input sb_vfilter sb_transpose sb_hfilter sb_line_store sb_output sb_regs

read_sdc -read_dir /opt/signoff $sdc
synthesize

report_design_area > $out_dir/units_area.rpt
report_cell_usage > $out_dir/units_cells.rpt
