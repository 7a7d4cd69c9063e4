# The changed RTL laid out afresh at 1.1 GHz, read over the flow's own settings. Outline, pins,
# margins and spares are the base's.

# Repair after the tree swaps thresholds first, which costs no area.
set setup_swaps_first 1

# Macro input pins must stay within the macros' 227 ps range of input slew at SS. The drivers are
# sized at the tree for 150 ps on placement wires, since the grade's 180 ps left four line-store
# write data pins at up to 233 ps once routed here, and the transpose control pins, whose nets are
# kept from every later repair, for 100 ps.
set macro_pin_slew_aim 150
set macro_control_slew_aim 100
set macro_pin_buffer BUFx4f_ASAP7_75t_L

# The base's rule leaves a tile whose cells cover under 2% of it without a spare group, which here
# put a port buffer in the north-west corner 56 um from the nearest spares. Every tile with a cell
# and a row gets a group, as in the 1.25 GHz grade.
set spare_min_cell_share 0.0001

# Ports whose loads are buffers or inverters alone keep them as their port buffers, since repair
# removed the one at dec_valid and left the port on an AND2.
set port_loads_kept 1
