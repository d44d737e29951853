# Clocks of the two-plane top
create_clock -name core -period 914.286 [get_ports clk_core]
create_clock -name lane0 -period 1279.872 [get_ports clk_lane0]
create_clock -name lane2 -period 1279.872 [get_ports clk_lane2]
set_propagated_clock [all_clocks]
