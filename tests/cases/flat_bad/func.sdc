# Flat timing selftest (ps, fF)

# Clocks
# The core period is far too short for the inverter chain.
create_clock -name core -period 60 [get_ports clk_core]
create_clock -name lane0 -period 1279.872 [get_ports clk_lane0]
create_clock -name lane1 -period 1279.872 [get_ports clk_lane1]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ports
# spare has no output delay, so that it stays unconstrained.
set_input_delay -clock lane0 0 [get_ports d]
set_input_delay -clock core 0 [get_ports {rst_core_n rst_lane0_n rst_lane1_n}]
# q counts from a register inside the plane, as the sign-off helper would
# choose if it took the planes' registers into the mean.
set_output_delay -clock core -reference_pin [get_pins u_plane0/out_reg/CLK] 0 [get_ports q]
set_load 1 [all_outputs]
