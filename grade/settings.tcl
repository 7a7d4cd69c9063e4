# The 1.25 GHz grade's settings, read over the flow's own. The specification's section on the
# grade derives each value.
set sdc_func grade/func.sdc

# The grade promises 25 ps of setup at SS and 15 ps of hold at every corner, and repairs 5 ps past
# each, as the base does.
set setup_margin 30
set hold_margin 20

# Repair after the tree swaps thresholds first, which costs no area. It gave 8 ps more setup and
# 140 um2 less cell area than sizing and swapping together.
set setup_swaps_first 1

# A fix may take 10% of the 800 ps cycle, which gives a detour of at most 27 um, so the groups stand
# one every 22.95 um (85 rows). At this pitch a tile at the core's corner holds only port buffers, and
# left without a group it put them 41 um from the nearest spare, so every tile with a cell and a row
# gets one.
set spare_pitch 22.95
set spare_min_cell_share 0.0001

# the grade's utilization ceiling in the same outline
set max_utilization 58

# Macro input pins must stay within the macros' 227 ps range of input slew at SS. The drivers are
# sized at the tree for 180 ps on placement wires, which leaves room for the routed wires' load.
# Transpose control nets are kept from every later repair, and one read 236 ps routed where placement
# wires gave it under 180, so control pins are sized for 100 ps.
set macro_pin_slew_aim 180
set macro_control_slew_aim 100
set macro_pin_buffer BUFx4f_ASAP7_75t_L

# The output stage's port clock gate clocks the 178 SAO registers along the east edge. Placement put
# the two picture-index bits among them 200 um west, by their loads, so the tree started the gate's
# branch 230 ps early and the path from sao_ready to the gate's enable kept 3 ps. Its registers stay
# within 120 um of it, which the SAO registers along the edge are.
set gated_register_reach {u_output/u_port_clock_gate/u_icg 120}
