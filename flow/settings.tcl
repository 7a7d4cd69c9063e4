set design_top saddleback
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_func constraints/func.sdc
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set site_name asap7sc7p5t
set_thread_count $::env(FLOW_THREADS)

# floorplan
# RTL freeze: the routed cell area of the first full pass (15,574.6 um2) and the macros
# (25,280.6 um2) at 56% and 1.4:1, on the site and macro grids
set frozen_core {319.572 228.96}
set core_utilization 0.56
set core_aspect 1.4
set cell_growth 0.15
set core_margin 2.16
set macro_halo 2.0
set min_cell_channel 14.0
set min_pin_channel 6.0
set transpose_channel 10.0
set edge_pin_keepout 4.0
# Macros stand on a grid of eight rows (2.16 um), which is also a whole number of M4 tracks
# (0.048 um), so that their M4 pins lie on tracks and the router can reach them.
set macro_grid_rows 8
# back-to-back macros keep the wide-metal spacing between their full-size obstructions
set macro_spacing 0.216

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set signal_layers M2-M7

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# M7 is at the widest strap of its width table, and M8 and M9 at the deck's maximum width of 2 um,
# so the upper mesh gains by pitch instead. M7 every 10.8 um shortens the M6 runs between M7
# straps. M8 and M9 every 10 um shorten the M7 and M8 runs, and their offset puts a crossing of
# each rail's M8 and M9 straps under every bump of that rail.
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 3.0
set m8_width 2.0
set m8_pitch 10.0
set m8_offset 2.5
set m9_width 2.0
set m9_pitch 10.0
set m9_offset 2.5
set bump_pitch 50.0
set bump_offset 12.5
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_out_buffer BUFx2_ASAP7_75t_R

# spares
# One group every 28.08 um (104 rows) keeps each cell within reach of a spare of every type, as the
# specification's floorplan section derives, and tiles where the fix-prone units hold at least half
# of the registers get a second group. A tile whose cells cover under 2% of it gets none.
set spare_pitch 28.08
set spare_min_cell_share 0.02
set spare_dense_units {u_hfilter/* u_vfilter/* u_line_store/u_pack* u_transpose/u_write_queue* u_transpose/u_bank_arbiter* u_regs/*}
set spare_dense_unit_share 0.5
set spare_core_cells {sdf SDFHx1_ASAP7_75t_R 1 nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2 inv INVx2_ASAP7_75t_L 2 buf BUFx4f_ASAP7_75t_L 1 aoi21 AOI21x1_ASAP7_75t_L 1 oai21 OAI21x1_ASAP7_75t_L 1 ao22 AO22x1_ASAP7_75t_L 1 xor2 XOR2x1_ASAP7_75t_L 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_axi_gate u_axi_clock_gate/u_icg
set spare_axi_flop SDFHx1_ASAP7_75t_R
set spare_axi_flops 2
set spare_axi_groups 3

# placement
set place_density 0.60
set max_fanout 24
set max_slvt_share 0.32

# port buffers and clock tree
set port_buffer BUFx2_ASAP7_75t_R
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 25
set clock_sink_cluster 24
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The block promises 50 ps of setup at SS and 15 ps of hold at every corner. Sign-off read hold
# at FF about 3 ps under the routed repair's figure, so repair aims 5 ps past each promise.
set setup_margin 55
set hold_margin 20
# Hold buffers are weak cells, and one on a long net came within 1 ps of its slew limit at sign-off,
# so limits are repaired with a margin in percent.
set slew_margin 10
set cap_margin 10
# The repair on routed wires mends slew only where a limit is broken, so its hold cells may end up
# just under the Liberty's 320 ps. Sign-off's extraction read 4% more load than the router's on a
# hold cell's long net to a macro pin (14.1 against 13.6 fF), and 326 ps of slew. The routed and
# ECO sessions therefore take a design limit 10% under the Liberty's.
set routed_max_transition 288

# routing
set global_route_layers M2-M7
set global_route_adjustment 0.3
set route_setup_limit 20
set antenna_margin 10
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# A speed grade's settings file, named by the environment, is read over these.
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
