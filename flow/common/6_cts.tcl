# Clock trees, the lane input registers on an early branch, repair in both modes and at both corners

source $::env(FLOW_COMMON)/corners.tcl
load_stage 5_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_clock_wire_rc

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

# Scan chains again, by clock leaf
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/scan_restitch.tcl
restitch_scan_chains

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Early branch
# The lane inputs are budgeted from the clk_lane pin, so every picosecond of
# tree in front of the input registers is hold to repair. Their clock pins move
# to a buffer of their own, fed from the tree node that puts them
# CTS_EARLY_BRANCH ahead of the lane's latest register.
proc latest_arrival {clock} {
  set latest 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc tree_nodes {clock} {
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/A] clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    lappend nodes $inst
  }
  return $nodes
}

foreach lane {0 1} {
  set clock lane$lane
  set registers [get_cells -of_objects [get_fanout -from [get_ports "lane${lane}_data* lane${lane}_valid lane${lane}_am"] -endpoints_only]]
  set clock_pins [get_pins -of_objects $registers -filter "is_register_clock == 1"]
  set target [expr {[latest_arrival $clock] - $::env(CTS_EARLY_BRANCH)}]

  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [[[ord::get_db_block] findInst [get_full_name $register]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center [list [microns [expr {$sum_x / [llength $registers]}]] [microns [expr {$sum_y / [llength $registers]}]]]

  set branch [insert_buffer -buffer_cell $::env(CTS_BRANCH_BUFFER) -load_pins $clock_pins \
    -load_pins_on_diff_nets -location $center -buffer_name ${clock}_inputs -net_name ${clock}_inputs]
  estimate_parasitics -placement
  set branch_delay [expr {[tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]] \
    - [get_property [get_pins [get_full_name $branch]/A] arrival_max_rise]}]

  # Tree nodes from the earliest that the branch's own delay does not put
  # ahead of the aim; the first that keeps the lane's spread within
  # CTS_LANE_SPREAD is kept
  set candidates {}
  foreach node [tree_nodes $clock] {
    if {[$node getName] eq [get_full_name $branch]} {
      continue
    }
    set arrival [expr {[get_property [get_pins [$node getName]/Y] arrival_max_rise] + $branch_delay}]
    if {$arrival >= $target} {
      lappend candidates [list $arrival $node]
    }
  }
  set branch_inst [[ord::get_db_block] findInst [get_full_name $branch]]
  set input [$branch_inst findITerm A]
  set best ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set node [lindex $candidate 1]
    $input disconnect
    $input connect [[$node findITerm Y] getNet]
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    set spread [expr {[latest_arrival $clock] - $earliest}]
    if {$spread <= $::env(CTS_LANE_SPREAD)} {
      set best $node
      break
    }
  }
  if {$best eq ""} {
    fail "no tree node keeps the $clock input registers within $::env(CTS_LANE_SPREAD) ps of the lane"
  }
  set_dont_touch [get_cells [get_full_name $branch]]
  puts [format "%s: %d input registers on %s behind %s, %.1f ps before the latest register" $clock \
    [llength $registers] [get_full_name $branch] [$best getName] $spread]
}

source $::env(FLOW_COMMON)/port_buffers.tcl
detailed_placement
estimate_parasitics -placement

# Setup repair in both modes at both corners. Hold is repaired on the
# global route's wires, and the misses here are only sorted by cause for the
# run records.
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
