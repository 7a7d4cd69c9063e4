# laypnr: repair of the ECO on extracted wires, with rerouting of what changed; hold is mended
# only where it misses and late nets are not moved to other layers, so that the rest stays put
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_layers \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -repair_args [list -skip_pin_swap] -hold_args [list -hold_missed_only] \
    -design_args [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin]
report_changes $reports_dir/eco_changes_routed.rpt $block $base_cells

# laypnr: a last round for limits alone, as in the base's routed repair
set_max_transition $routed_max_transition [current_design]
repair_routed_timing -rounds 1 -skip_hold -setup_margin $eco_setup_margin -skip_layers \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -repair_args [list -skip_pin_swap] \
    -design_args [list -slew_margin 0 -cap_margin $eco_cap_margin]
report_changes $reports_dir/eco_changes_limits.rpt $block $base_cells
check_wiring
