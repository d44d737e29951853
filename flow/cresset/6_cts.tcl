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

save_stage 6_cts
