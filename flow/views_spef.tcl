set timing_corners {}
source flow/views.tcl
set corner $::env(VIEW_CORNER)

# The ASAP7 rules hold a single model, so the slow corner's maximum RC, the typical RC and the
# fast corner's minimum RC are one extraction.
set rc_models {SS 0 TT 0 FF 0}
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index [dict get $rc_models $corner] $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_file.new
file rename -force $out_file.new $out_file
