set sdc_eco eco/func.sdc

# changes
set eco_cell_limit 1500
set eco_port_pattern sao_*

# The decoder's 455 ps reaches clock gates of the input stage, whose clock comes about 150 ps ahead
# of the registers' mean, and sign-off read those paths about 4 ps worse than the repair did. The
# ECO's own repair therefore aims further than the base's. The repair on routed wires takes every
# path under the aim, ports or not, so the aim stays under the base's worst path (74 ps at SS).
set eco_setup_margin 70

# Hold aims just under the base's worst routed reading (18.8 ps at FF), so that only hold that the
# ECO's own edits take away is mended. Sign-off read the base's worst about 2 ps lower, which still
# keeps the 15 ps promise.
set eco_hold_margin 18

# Sign-off read slews on the long port nets over the limit where the router's own extraction had
# them under it, so limits are repaired with a margin in percent.
set eco_slew_margin 10
set eco_cap_margin 10

# the ECO's port budgets in ps, which its constraints must state
set eco_output_budgets {sao_valid 480 sao_data[0] 480 sao_tag[0] 480}
set eco_input_budgets {dec_valid 455 dec_data[0] 455 dec_side[0] 455}
