# Clock trees of the top: registers, clock gates and the planes' clock pins
# balanced together, the SRAMs hung on the register tree afterwards

source $::env(FLOW_COMMON)/corners.tcl
load_stage 5_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well ahead of the registers that take their data. The pins are taken off
# the clock net here and joined to the register tree after it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_SRAM_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm $::env(CTS_SRAM_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no clock net"
  }
  set clock [get_property [get_pins [$inst getName]/$::env(CTS_SRAM_CLOCK_PIN)] clocks]
  if {[llength $clock] != 1} {
    fail "[$inst getName]: [llength $clock] clocks at its clock pin"
  }
  $pin disconnect
  lappend srams [list $inst [get_name $clock] [$net getName]]
}
puts "[llength $srams] SRAM clock pins taken off the tree"

# The planes' clock pins are sinks with the insertion delay of their timing
# models, so the tree clocks them ahead of the top's registers by the plane's
# own tree. The tree's nets keep the default rule: with wider spacing on
# half its levels, the global route overflowed at the SRAM columns' ends.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)

# Scan chains again, by clock leaf
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/scan_restitch.tcl
restitch_scan_chains

# Tree helpers
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        return $driver
      }
    }
  }
  return ""
}

# The net at the head of a net's chain of tree buffers: the clock port's net,
# or a clock gate's output
proc tree_source {net} {
  while {[set driver [tree_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Buffers of the tree that a source net heads, as {instance x y arrival}
proc tree_nodes {source} {
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    if {[tree_source [[$inst findITerm A] getNet]] ne $source} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nodes [list $inst $x $y [pin_arrival [$inst getName]/Y]]
  }
  return $nodes
}

# Branch: a new buffer at a location drives the given clock pins, fed from
# the tree node within reach that brings their mean arrival closest to the
# target. The node's wire to the branch is counted at the clock wire's
# delay per um (CTS_WIRE_DELAY), so no node has to be tried.
proc branch {pins location target cell name nodes reach} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -load_pins_on_diff_nets \
    -location $location -buffer_name $name -net_name $name]
  set inst [$block findInst [get_full_name $buffer]]
  set input [$inst findITerm A]
  estimate_parasitics -placement
  set delay [expr {[mean_pin_arrival $pins] - [pin_arrival [$inst getName]/A]}]
  lassign $location x y
  set best ""
  set best_error 0
  foreach node $nodes {
    lassign $node node_inst node_x node_y arrival
    set distance [microns [expr {abs($node_x - [dbu $x]) + abs($node_y - [dbu $y])}]]
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs($arrival + $distance * $::env(CTS_WIRE_DELAY) + $delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $node_inst
      set best_error $error
    }
  }
  if {$best eq ""} {
    fail "$name: no tree node within $reach um"
  }
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  set_dont_touch $buffer
  estimate_parasitics -placement
  return [list $inst [mean_pin_arrival $pins]]
}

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

# SRAMs onto the register tree
# Each SRAM is clocked from the tree of its own clock net (behind the same
# clock gate or none) through a buffer beside its clock pin, CTS_SRAM_EARLY
# ahead of the register nearest that pin. Its inputs need about 50 ps of
# hold, and they come straight from registers with time to spare for setup.
foreach entry $srams {
  lassign $entry inst clock source_net
  set pin [$inst findITerm $::env(CTS_SRAM_CLOCK_PIN)]
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach register_pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set register [$block findInst [get_full_name [get_cells -of_objects $register_pin]]]
    if {[is_macro $register]} {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[tree_source [$block findNet [get_full_name [get_nets -of_objects $register_pin]]]] eq $source_net} {
      set best $register_pin
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "[$inst getName]: no register on the tree of $source_net"
  }
  $pin connect [$block findNet [get_full_name [get_nets -of_objects $best]]]
  set target [expr {[pin_arrival [get_full_name $best]] - $::env(CTS_SRAM_EARLY)}]
  set location [list [expr {[microns [$pin_box xCenter]] - 1.0}] [microns [$pin_box yCenter]]]
  lassign [branch [list [$inst getName]/$::env(CTS_SRAM_CLOCK_PIN)] $location $target \
    $::env(CTS_SRAM_BUFFER) sram_clock [tree_nodes $source_net] $::env(CTS_SRAM_REACH)] buffer arrival
  puts [format "%s: clock at %.1f ps, %.1f ps ahead of %s" [$inst getName] $arrival \
    [expr {[pin_arrival [get_full_name $best]] - $arrival}] [get_full_name $best]]
}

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
