# Shift-mode hold right after the clock tree and before any repair, with the
# chains as placed, or stitched again by clock leaf when SHIFT_HOLD_RESTITCH
# is 1. Writes SHIFT_HOLD_REPORT.

source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/scan_restitch.tcl
load_stage 5_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_clock_wire_rc
set block [ord::get_db_block]

# The tree as the tree stage builds it, with the sink offsets of the level
source $::env(FLOW_COMMON)/sink_offsets.tcl
set options [concat [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)] [set_sink_offsets]]
if {[setting CTS_NDR] ne ""} {
  lappend options -apply_ndr $::env(CTS_NDR)
}
clock_tree_synthesis {*}$options

set restitch [setting SHIFT_HOLD_RESTITCH 0]

# The stitch changes nets alone, so the placement must still be legal
set legal ""
if {$restitch} {
  restitch_scan_chains
  check_placement -verbose
  set legal ", placement still legal"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
define_scenes
estimate_parasitics -placement

# Each hold end that misses, sorted into scan hops (an SI pin, from a flop
# on the same leaf, from another leaf, or from a port) and the rest
proc leaf_of_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return [clock_leaf $inst]
}

set margin $::env(GROUTE_HOLD_MARGIN)
set lines [list [format "chains %s%s" \
  [expr {$restitch ? "stitched again by clock leaf" : "as placed"}] $legal]]
lappend lines [format "%-11s %-9s %7s %7s %8s %9s %9s %9s %9s %8s" scene ends worst "worst" count "scan hops" \
  "same leaf" "leaf to" "from" other]
lappend lines [format "%-11s %-9s %7s %7s %8s %9s %9s %9s %9s %8s" "" "" ps "scan ps" "" "" "" leaf port ""]
foreach scene {shift_slow shift_fast} {
  set ends [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {double($margin)}] \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set worst_scan ""
  foreach kind {miss margin} {
    set counts($kind) [dict create all 0 same 0 across 0 port 0 other 0]
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set to [get_full_name [get_property $end endpoint]]
    set from [get_full_name [get_property $end startpoint]]
    if {![string match */SI $to]} {
      set kind other
    } elseif {[string first / $from] < 0} {
      set kind port
    } elseif {[leaf_of_pin $from] eq [leaf_of_pin $to]} {
      set kind same
    } else {
      set kind across
    }
    if {$kind ne "other" && ($worst_scan eq "" || $slack < $worst_scan)} {
      set worst_scan $slack
    }
    foreach set {miss margin} {
      if {$set eq "margin" || $slack < 0} {
        dict incr counts($set) all
        dict incr counts($set) $kind
      }
    }
  }
  if {$worst eq ""} {
    set worst [scene_slack $scene min]
  }
  set scan_text [expr {$worst_scan eq "" ? "-" : [format %.1f $worst_scan]}]
  foreach set {miss margin} label [list "under 0" "under $margin"] {
    set c $counts($set)
    lappend lines [format "%-11s %-9s %7.1f %7s %8d %9d %9d %9d %9d %8d" $scene $label $worst $scan_text [dict get $c all] \
      [expr {[dict get $c same] + [dict get $c across] + [dict get $c port]}] \
      [dict get $c same] [dict get $c across] [dict get $c port] [dict get $c other]]
  }
}
foreach line $lines {
  puts $line
}
set out [open $::env(SHIFT_HOLD_REPORT) w]
puts $out [join $lines "\n"]
close $out
