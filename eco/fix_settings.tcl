# the change's own limits, as the specification's ECO section asks of new paths
set fix_setup_aim 50
set fix_hold_aim 15

# A BUFx4f spare repeats a wire this long or longer. At SS a 2x NAND or NOR drives about 60 um of
# M4 to M5 within the routed slew limit, and a BUFx4f about 120 um.
set fix_gate_reach 60
set fix_repeater_reach 120

# registers of the change, by their names in the synthesized netlist of the changed RTL
set fix_register_suffix {$_DFF_P_}
