set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# the stages up to placement time the slow corner alone; later stages name both corners, and the
# macros' typical view stands in at each of them.
if {![info exists timing_corners]} {
  set timing_corners {SS}
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  foreach macro $sram_masters {
    read_liberty {*}$scene $lib_dir/$macro.lib
  }
}

if {$read_layout_views} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $lef_dir/$macro.lef
  }
}
