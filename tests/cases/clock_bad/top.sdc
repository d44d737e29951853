# Clock tree selftest, whole hierarchy (ps, fF)

# Clocks
create_clock -name core -period 914.286 [get_ports clk_core]
foreach lane {0 1 2 3} {
  create_clock -name lane$lane -period 1279.872 [get_ports clk_lane$lane]
}
set_propagated_clock [all_clocks]
