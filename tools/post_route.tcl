# laypnr: repair on extracted wires, with rerouting of what changed, then its own wiring check
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -repair_args [list -skip_pin_swap] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
# laypnr: a last round for limits alone, under a design slew limit below the Liberty's, so that
# the hold cells that end just under the Liberty's limit are mended. Hold is not repaired again:
# with the tighter limit its repair added over 2,000 hold cells to endpoints that met the margin.
set_max_transition $routed_max_transition [current_design]
repair_routed_timing -rounds 1 -skip_hold -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -repair_args [list -skip_pin_swap] \
    -design_args [list -slew_margin 0 -cap_margin $cap_margin]
check_wiring
