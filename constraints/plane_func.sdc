# cresset_plane, functional mode (ps, fF)

# Clocks
create_clock -name core -period 914.286 [get_ports clk_core]
create_clock -name lane0 -period 1279.872 [get_ports clk_lane0]
create_clock -name lane1 -period 1279.872 [get_ports clk_lane1]

set_clock_uncertainty -setup 27 [get_clocks core]
set_clock_uncertainty -setup 38 [get_clocks {lane0 lane1}]
set_clock_uncertainty -hold 8 [all_clocks]

# Before the tree the clocks are ideal at the registers, so that port budgets
# count from the registers' edge there, as at_mean_arrival makes them count
# after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 0 [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Data slew
# A quarter of the core period (constraints document, Slew).
set_max_transition -data_path 228 [all_clocks]

# Scan enable
# The chains shift only in the shift mode, so scan_en is held at 0 here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    source [file join [file dirname [info script]] drivers.tcl]
}
set_load 5 [all_outputs]

# Lane inputs, south edge
# The budgets count from the clk_lane pin, not from the mean arrival at the
# input registers, because the top times the same ports from the ideal edge
# into this block's timing model. Hold is repaired here, behind the pins.
# The minimum is 0 ps, not the specification's 50, because the top's shift
# mode times these ports from 0 ps into the same functional views.
set lane0_inputs [get_ports {lane0_data* lane0_valid lane0_am}]
set_input_delay -clock lane0 -max 512 $lane0_inputs
set_input_delay -clock lane0 -min 0 $lane0_inputs

set lane1_inputs [get_ports {lane1_data* lane1_valid lane1_am}]
set_input_delay -clock lane1 -max 512 $lane1_inputs
set_input_delay -clock lane1 -min 0 $lane1_inputs

# Core ports, north edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]

set_input_delay {*}$outside -max 550 [get_ports ctl_*]
set_input_delay {*}$outside -min 0 [get_ports ctl_*]

set core_outputs [get_ports {cell_* state_*}]
set_output_delay {*}$outside -max 640 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan chain ports
# Idle in this mode, but timed with the clock of their own chain and a nominal
# 100 ps budget, so that they need no exception and the timing views keep
# their arcs.
proc time_chain {outside chain} {
    set chain_input [get_ports "scan_in\[$chain\]"]
    set chain_output [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$outside -max 100 $chain_input
    set_input_delay {*}$outside -min 0 $chain_input
    set_output_delay {*}$outside -max 100 $chain_output
    set_output_delay {*}$outside -min 0 $chain_output
}

time_chain [at_mean_arrival lane0] 0
time_chain [at_mean_arrival lane1] 1
time_chain $outside 2
time_chain $outside 3

# Resets
# Every reset pin is asynchronous and reaches only reset synchronizers. Of
# the block's 640 ps from its reset ports to every synchronizer, the plane
# takes 240 from its pins and the top 400 to them. The removal (hold) check
# is not timed because a synchronizer releases cleanly one or two edges later
# whichever edge its first stage takes (proof in tests/formal/reset,
# constraints document, Resets).
set_max_delay 240 -ignore_clock_latency -from [get_ports {rst_core_n rst_lane0_n rst_lane1_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_lane0_n rst_lane1_n}]

# Each reset port also gets a zero input delay on the clock of its own
# domain, as at the top, so that every port has a port delay. The 240 ps
# bound still decides every reset path.
set_input_delay -clock core 0 [get_ports rst_core_n]
set_input_delay -clock lane0 0 [get_ports rst_lane0_n]
set_input_delay -clock lane1 0 [get_ports rst_lane1_n]

# Lane 0 and core
# Only Gray pointers, the reset and flush handshakes through two-flop
# synchronizers, and elastic buffer words that a synchronized pointer
# qualifies, cross here. 640 ps bounds each Gray pointer bus, and the words
# settle before the pointer that covers them has passed its synchronizer.
set_max_delay 640 -ignore_clock_latency -from [get_clocks lane0] -to [get_clocks core]
set_max_delay 640 -ignore_clock_latency -from [get_clocks core] -to [get_clocks lane0]
set_false_path -hold -from [get_clocks lane0] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks lane0]

# Lane 1 and core
# The same structures as lane 0, with the same bound.
set_max_delay 640 -ignore_clock_latency -from [get_clocks lane1] -to [get_clocks core]
set_max_delay 640 -ignore_clock_latency -from [get_clocks core] -to [get_clocks lane1]
set_false_path -hold -from [get_clocks lane1] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks lane1]
