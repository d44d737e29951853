# Feedthrough segments of the routed top for its run record: for each
# segment, the stage delay (from the driver's input, or the west flop's
# clock, to the next input), the wire's own delay and the slew at its end,
# mean and worst over the bits, in the functional mode at the slow corner
# with extracted wires.
# make run-tcl LEVEL=cresset SCRIPT=scripts/feed_segments.tcl

source $::env(FLOW_COMMON)/corners.tcl
load_routed_stage 8_eco
read_spef [build_file 8_eco.spef]

# The chain of each bit, west flop to east flop, by following its drivers
proc next_load {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[string match feed_repeater_*/A $name] || [string match {u_feedthrough.east_n*/D} $name]} {
      return $name
    }
  }
  return ""
}

set segments {}
set bits 0
foreach flop [get_cells {u_feedthrough.west*}] {
  set from [get_full_name $flop]/QN
  set stage_from [get_full_name $flop]/CLK
  set index 0
  while {[set to [next_load $from]] ne ""} {
    set arrival_stage [get_property [get_pins $stage_from] arrival_max_rise]
    set arrival_from [get_property [get_pins $from] arrival_max_rise]
    set arrival_to [get_property [get_pins $to] arrival_max_rise]
    set slew [get_property [get_pins $to] slew_max_rise]
    dict lappend segments $index [list [expr {$arrival_to - $arrival_stage}] [expr {$arrival_to - $arrival_from}] $slew]
    if {[string match */D $to]} {
      break
    }
    set stage_from $to
    set from [string map {/A /Y} $to]
    incr index
  }
  incr bits
}

puts [format "feedthrough segments over %d bits (ps, SS, func)" $bits]
puts [format "%-8s %6s %12s %12s %12s %12s %12s" segment bits "mean stage" "worst stage" "worst wire" "mean slew" "worst slew"]
foreach index [lsort -integer [dict keys $segments]] {
  set rows [dict get $segments $index]
  set stages [lmap row $rows {lindex $row 0}]
  set wires [lmap row $rows {lindex $row 1}]
  set slews [lmap row $rows {lindex $row 2}]
  puts [format "%-8d %6d %12.1f %12.1f %12.1f %12.1f %12.1f" $index [llength $rows] \
    [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}] [tcl::mathfunc::max {*}$stages] \
    [tcl::mathfunc::max {*}$wires] \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$slews]]
}
