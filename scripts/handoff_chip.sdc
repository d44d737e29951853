# Chip around one copy of the top (ps): the block's clocks and resets

create_clock -name core -period 914.286 [get_ports clk_core]
create_clock -name cfg -period 4000 [get_ports clk_cfg]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lane$lane -period 1279.872 [get_ports clk_lane$lane]
}

# Each reset comes from a register of the chip's reset logic in its own domain
set_input_delay -clock core 100 [get_ports rst_core_n]
set_input_delay -clock cfg 100 [get_ports rst_cfg_n]
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock lane$lane 100 [get_ports rst_lane${lane}_n]
}
