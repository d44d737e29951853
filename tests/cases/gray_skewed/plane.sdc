# Clocks of the cut-down plane
create_clock -name core -period 914.286 [get_ports clk_core]
create_clock -name lane0 -period 1279.872 [get_ports clk_lane0]
set_propagated_clock [all_clocks]
set_input_delay -clock lane0 0 [get_ports d]
set_input_delay -clock core 0 [get_ports r]
