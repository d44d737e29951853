# cresset top, scan shift mode (ps, fF)

# Clocks
# The tester drives one scan clock at every clock port, all of one waveform.
# Each port gets a clock of its own, so that every domain's chains are timed
# against their own tree and the functional crossings between domains can be
# left out below.
create_clock -name scan_core -period 10000 [get_ports clk_core]
create_clock -name scan_cfg -period 10000 [get_ports clk_cfg]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name scan_lane$lane -period 10000 [get_ports clk_lane$lane]
}

set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The planes' clock pins, which the ideal latency below names. A pattern
# that matches nothing is only a warning to synthesis and the timer, so the
# count is checked here, where every reading of the constraints meets it.
if {[llength [get_pins u_plane*/clk_core]] != 4} {
    error "the clk_core pins of the four planes u_plane0 to u_plane3 are not found"
}

# Before the tree the clocks are ideal, and the top's core registers take the
# planes' insertion as latency, as in the functional mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 0 [all_clocks]
    set_clock_latency 135 [get_clocks scan_core]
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

# Data slew, as in the functional mode
set_max_transition -data_path 228 [all_clocks]

# Shift enable
# Held at 1 so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds every reset inactive while the chains shift, so no reset
# path is timed here. Timed, the lane resets' 4 ns port budget ran into the
# core side's 640 ps crossing bound at the plane's synchronizers.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_lane*_n}]

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    source [file join [file dirname [info script]] drivers.tcl]
}
set_load 5 [all_outputs]

# Ports, each on the scan clock of its own domain
source /opt/signoff/sdc.tcl

proc time_ports {outside inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 4000 $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 4000 $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# The top has no lane register, so the lane ports count from the ideal edge,
# as in the functional mode. Chains 4p and 4p+1 shift on the lanes of plane p.
foreach lane {0 1 2 3 4 5 6 7} {
    set chain [expr {4 * ($lane / 2) + $lane % 2}]
    time_ports "-clock scan_lane$lane" \
        [get_ports "lane${lane}_* rst_lane${lane}_n scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}

time_ports [at_mean_arrival scan_cfg] \
    [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* rst_cfg_n scan_in[24]}] [get_ports {cfg_ack cfg_rdata* scan_out[24]}]

set core_chains {2 3 6 7 10 11 14 15 16 17 18 19 20 21 22 23}
time_ports [at_mean_arrival scan_core] \
    [get_ports [concat {scan_en rst_core_n egress_tready fwd_in*} [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]] \
    [get_ports [concat {egress_tdata* egress_tvalid egress_tlast egress_tuser* status* fwd_out*} [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]]

# Functional crossings
# Every chain stays in one domain, and with scan_en at 1 every scan flop
# takes its scan input, so no shift data crosses between domains. The only
# paths between the top's scan clocks are the register port's functional
# crossings, whose synchronizers and handshakes are timed in the functional
# mode. They keep the functional mode's bound of one core period and no hold
# check here. The shift simulation of every chain (make signoff-scan) shows
# that the chains shift.
set_max_delay 914.286 -ignore_clock_latency -from [get_clocks scan_cfg] -to [get_clocks scan_core]
set_max_delay 914.286 -ignore_clock_latency -from [get_clocks scan_core] -to [get_clocks scan_cfg]
set_false_path -hold -from [get_clocks scan_cfg] -to [get_clocks scan_core]
set_false_path -hold -from [get_clocks scan_core] -to [get_clocks scan_cfg]
