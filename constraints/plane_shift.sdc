# cresset_plane, scan shift mode (ps, fF)

# Clocks
# The tester drives one scan clock at every clock port, all of one waveform.
# Each port gets a clock of its own, so that every domain's chains are timed
# against their own tree and the functional crossings between domains can be
# left out below.
create_clock -name scan_core -period 10000 [get_ports clk_core]
create_clock -name scan_lane0 -period 10000 [get_ports clk_lane0]
create_clock -name scan_lane1 -period 10000 [get_ports clk_lane1]

set_clock_uncertainty -setup 100 [all_clocks]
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

# Data slew, as in the functional mode
set_max_transition -data_path 228 [all_clocks]

# Shift enable
# Held at 1 so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds every reset inactive while the chains shift, so no reset
# path is timed here. Timed, the lane resets' 4 ns port budget ran into the
# core side's 640 ps crossing bound at the plane's synchronizers.
set_case_analysis 1 [get_ports {rst_core_n rst_lane0_n rst_lane1_n}]

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    source [file join [file dirname [info script]] drivers.tcl]
}
set_load 5 [all_outputs]

# Ports, each on the scan clock of its own domain
source /opt/signoff/sdc.tcl

proc time_ports {outside inputs outputs} {
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

time_ports [at_mean_arrival scan_lane0] [get_ports {lane0_* rst_lane0_n scan_in[0]}] [get_ports {scan_out[0]}]
time_ports [at_mean_arrival scan_lane1] [get_ports {lane1_* rst_lane1_n scan_in[1]}] [get_ports {scan_out[1]}]
time_ports [at_mean_arrival scan_core] [get_ports {scan_en rst_core_n ctl_* scan_in[2] scan_in[3]}] \
    [get_ports {cell_* state_* scan_out[2] scan_out[3]}]

# Functional crossings
# Every chain stays in one domain, and with scan_en at 1 every scan flop
# takes its scan input, so no shift data crosses between domains. The paths
# that do cross (Gray pointers, elastic buffer words, reset and flush
# handshakes) are functional ones. They keep the functional mode's bound of
# 640 ps and no hold check here. The shift simulation of every chain (make
# signoff-scan) shows that the chains shift.
foreach lane {scan_lane0 scan_lane1} {
    set_max_delay 640 -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks scan_core]
    set_max_delay 640 -ignore_clock_latency -from [get_clocks scan_core] -to [get_clocks $lane]
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks scan_core]
    set_false_path -hold -from [get_clocks scan_core] -to [get_clocks $lane]
}
