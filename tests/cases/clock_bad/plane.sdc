# Clock tree selftest, partition alone (ps, fF)

# Clocks
create_clock -name core -period 914.286 [get_ports clk_core]
create_clock -name lane0 -period 1279.872 [get_ports clk_lane0]
create_clock -name lane1 -period 1279.872 [get_ports clk_lane1]
set_propagated_clock [all_clocks]

# A clock-path slew limit that the slow wire cannot meet
set_max_transition -clock_path 40 [all_clocks]
