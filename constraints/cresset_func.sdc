# cresset top, functional mode (ps, fF)

# Clocks
create_clock -name core -period 914.286 [get_ports clk_core]
create_clock -name cfg -period 4000 [get_ports clk_cfg]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane$lane -period 1279.872 [get_ports clk_lane$lane]
}

set_clock_uncertainty -setup 27 [get_clocks core]
set_clock_uncertainty -setup 38 [get_clocks lane*]
set_clock_uncertainty -setup 120 [get_clocks cfg]
set_clock_uncertainty -hold 8 [all_clocks]

# The planes' clock pins, which the ideal latency below names. A pattern
# that matches nothing is only a warning to synthesis and the timer, so the
# count is checked here, where every reading of the constraints meets it.
if {[llength [get_pins u_plane*/clk_core]] != 4} {
    error "the clk_core pins of the four planes u_plane0 to u_plane3 are not found"
}

# Before the tree the clocks are ideal. The planes' timing models carry
# their own core insertion (120 to 150 ps at SS), which the tree later
# matches by clocking the planes' pins that much earlier than the top's
# registers. Until then the top's registers take the planes' insertion as
# ideal latency and the planes' clock pins none, so that paths between the
# levels see the offset that the tree will build.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 0 [all_clocks]
    set_clock_latency 135 [get_clocks core]
    set_clock_latency 0 [get_pins u_plane*/clk_core]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, which is used at every corner, so their
# delays get 10% either way, and their setup and hold times 10% more.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Data slew
# A quarter of the core period, so that no data pin is slower than the
# cells' tables are dense (constraints document, Slew).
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
# The top has no lane register, so there is no mean arrival to count from. The
# budgets count from the ideal lane clock edge at the port and end in the
# plane's timing model, whose arcs carry its own lane insertion delay.
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_inputs [get_ports "lane${lane}_data* lane${lane}_valid lane${lane}_am"]
    set_input_delay -clock lane$lane -max 512 $lane_inputs
    set_input_delay -clock lane$lane -min 50 $lane_inputs
}

# Egress, status and feedthrough ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]

set egress_outputs [get_ports {egress_tdata* egress_tvalid egress_tlast egress_tuser*}]
set_output_delay {*}$outside -max 411 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 457 [get_ports egress_tready]
set_input_delay {*}$outside -min 0 [get_ports egress_tready]

set_output_delay {*}$outside -max 457 [get_ports status*]
set_output_delay {*}$outside -min 0 [get_ports status*]

set_input_delay {*}$outside -max 320 [get_ports fwd_in*]
set_input_delay {*}$outside -min 0 [get_ports fwd_in*]
set_output_delay {*}$outside -max 320 [get_ports fwd_out*]
set_output_delay {*}$outside -min 0 [get_ports fwd_out*]

# Register port, west edge
set outside [at_mean_arrival cfg]

set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 2000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max 2000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Scan chain ports
# Idle in this mode, but timed with the clock of their own chain and a nominal
# 100 ps budget, so that they need no exception. Chains 4p and 4p+1 run on the
# lanes of plane p and count from the lane clock edge, as the lane inputs do.
proc time_chain {outside chain} {
    set chain_input [get_ports "scan_in\[$chain\]"]
    set chain_output [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$outside -max 100 $chain_input
    set_input_delay {*}$outside -min 0 $chain_input
    set_output_delay {*}$outside -max 100 $chain_output
    set_output_delay {*}$outside -min 0 $chain_output
}

foreach plane {0 1 2 3} {
    time_chain "-clock lane[expr {2 * $plane}]" [expr {4 * $plane}]
    time_chain "-clock lane[expr {2 * $plane + 1}]" [expr {4 * $plane + 1}]
}

set outside [at_mean_arrival core]
foreach chain {2 3 6 7 10 11 14 15 16 17 18 19 20 21 22 23} {
    time_chain $outside $chain
}

time_chain [at_mean_arrival cfg] 24

# Resets
# Every reset pin is asynchronous and reaches only reset synchronizers, here
# and inside the planes. A release reaches every synchronizer within 640 ps,
# well within a core cycle, and the removal (hold) check is not timed because
# a synchronizer releases cleanly one or two edges later whichever edge its
# first stage takes (proof in tests/formal/reset, constraints document,
# Resets).
set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Each reset port also gets a zero input delay on the clock of its own
# domain. The planes' timing models turn their reset recovery checks into
# setup checks, which the timer leaves unconstrained behind an unclocked
# port. The bounds below and above still decide every reset path.
set_input_delay -clock core 0 [get_ports rst_core_n]
set_input_delay -clock cfg 0 [get_ports rst_cfg_n]
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock lane$lane 0 [get_ports rst_lane${lane}_n]
}

# The planes take 240 ps of the 640 from their pins to their synchronizers,
# so the top's share to the plane pins is 400 ps. The lane resets go only to
# the planes.
set plane_resets [get_pins {u_plane*/rst_core_n u_plane*/rst_lane0_n u_plane*/rst_lane1_n}]
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_core_n rst_lane*_n}] -to $plane_resets
set_false_path -hold -from [get_ports {rst_core_n rst_lane*_n}] -to $plane_resets

# Register port crossing
# The request and acknowledge cross through two-flop synchronizers, and
# address, write data and read data are held from one edge of the handshake to
# the next, so at least one full cycle of the receiving clock passes before
# they are used. One core period bounds every path of the crossing both ways.
set_max_delay 914.286 -ignore_clock_latency -from [get_clocks cfg] -to [get_clocks core]
set_max_delay 914.286 -ignore_clock_latency -from [get_clocks core] -to [get_clocks cfg]
set_false_path -hold -from [get_clocks cfg] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks cfg]
