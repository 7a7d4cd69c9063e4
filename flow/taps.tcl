source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
source flow/libraries.tcl
read_db $results_dir/power_grid.odb

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_cell_channel
global_connect
check_supplies_floorplan

write_db $results_dir/taps.odb
