set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(RESULTS_DIR)/placed.def

# cells, macros and pins, without the supply straps that would hide them
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
