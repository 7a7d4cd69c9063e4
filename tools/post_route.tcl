# laypnr: repair on extracted wires, with rerouting of what changed, then its own wiring check
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -repair_args [list -skip_pin_swap] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
check_wiring
