# Clock trees of the top: registers, clock gates, the SRAMs and the planes'
# clock pins balanced together, with the offsets that the SRAMs and the
# feedthrough columns ask for built into the tree

source $::env(FLOW_COMMON)/corners.tcl
load_stage 5_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_clock_wire_rc
set block [ord::get_db_block]

# Sink insertion delays: the SRAMs' and the feedthrough columns' offsets
source $::env(FLOW_COMMON)/sink_offsets.tcl
set sink_options [set_sink_offsets]

# The planes' clock pins are sinks with the insertion delay of their timing
# models, so the tree clocks them ahead of the top's registers by the plane's
# own tree. The tree's nets keep the default rule: with wider spacing on
# half its levels, the global route overflowed at the SRAM columns' ends.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR) {*}$sink_options

# Scan chains again, by clock leaf
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/scan_restitch.tcl
restitch_scan_chains

# Tree buffers that drive nothing any more
proc remove_idle_tree_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

puts "tree buffers left idle and removed: [remove_idle_tree_buffers]"

source $::env(FLOW_COMMON)/port_buffers.tcl
detailed_placement
estimate_parasitics -placement
report_clock_latency

# Setup repair in both modes at both corners. Hold is repaired on the
# global route's wires, once the tree's wires are known better, and the
# misses here are only sorted by cause for the run records.
define_scenes
estimate_parasitics -placement
source $::env(FLOW_COMMON)/hold_causes.tcl
report_hold_causes 6_cts $::env(GROUTE_HOLD_MARGIN)
set enable_nets [scan_enable_nets]
set_dont_touch [get_nets $enable_nets]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_last_gasp
unset_dont_touch [get_nets $enable_nets]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast
write_summary 6_cts

# Each SRAM's clock lead over the registers that drive its write data, at
# FF with late arrivals on both sides. The tree is asked for the SRAMs'
# offset but not held to it, so a lead under CTS_SRAM_LEAD_MIN fails here.
proc late_rise {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene $pin}
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  fail "no rising clock arrival at [get_full_name $pin]"
}

set lead_report [open [build_file reports/6_sram_leads.txt] w]
set short {}
foreach sram [get_cells -hierarchical *u_macro] {
  set name [get_full_name $sram]
  set sram_arrival [late_rise [get_pins $name/clk] func_fast]
  set leads {}
  foreach start [get_fanin -to [get_pins $name/wd_in*] -startpoints_only] {
    set clock_pin [lindex [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_register_clock == 1"] 0]
    if {$clock_pin ne ""} {
      lappend leads [expr {[late_rise $clock_pin func_fast] - $sram_arrival}]
    }
  }
  if {[llength $leads] == 0} {
    fail "no register drives the write data of $name"
  }
  set lead [tcl::mathfunc::min {*}$leads]
  puts $lead_report [format "%-22s clock %6.1f ps, %3d registers, lead %5.1f to %5.1f ps" $name $sram_arrival \
    [llength $leads] $lead [tcl::mathfunc::max {*}$leads]]
  if {$lead < $::env(CTS_SRAM_LEAD_MIN)} {
    lappend short [format "%s %.1f ps" $name $lead]
  }
}
close $lead_report
if {[llength $short]} {
  fail "SRAM clock leads under $::env(CTS_SRAM_LEAD_MIN) ps at FF: [join $short {, }]"
}

save_stage 6_cts
