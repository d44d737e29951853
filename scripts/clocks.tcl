# Clock insertion delay and skew of one level and corner

source [file join [file dirname [info script]] flat_session.tcl]

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set judged [expr {$corner in $::env(CLOCK_JUDGED_CORNER)}]
set out [open $::env(CLOCK_OUT) w]
puts $out "Clock tree of $::env(FLAT_DESIGN) ($level), corner $corner[expr {$judged ? ", judged" : ", figures only"}]"
puts $out "netlists: $::env(FLAT_NETLISTS)"
puts $out "parasitics: $::env(FLAT_SPEFS)"
puts $out "constraints: $::env(FLAT_SDC)"
puts $out ""

proc fault {text} {
  puts $::out "FAULT $::level $::corner: $text"
}

# A target is judged at the corners that CLOCK_JUDGED_CORNER names
proc judge {name value limit} {
  if {!$::judged} {
    return
  }
  if {$value > $limit} {
    fault [format "%s %.1f ps, above %.1f ps" $name $value $limit]
  } else {
    puts $::out [format "MET %s %s: %s %.1f ps, at most %.1f ps" $::level $::corner $name $value $limit]
  }
}

# Late arrival of the rising edge at each sink. all_registers gives every
# clock pin of a cell that has one of the clock's, so a plane's timing model
# at the top would bring its other clock pins too, and each pin is kept
# only for its own clocks.
proc sinks {clock} {
  set name [get_name $clock]
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$name in [lmap each [get_property $pin clocks] {get_name $each}]} {
      dict set found [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $found
}

# Sinks by kind of cell: planes' timing models, SRAMs, registers
proc kind {pin} {
  set cell [get_cells -of_objects [get_pins $pin]]
  if {[get_property $cell is_macro]} {
    return plane
  }
  if {[get_property $cell is_memory]} {
    return sram
  }
  return register
}

# min, max and mean of a dict of arrivals
proc spread {arrivals} {
  set times [dict values $arrivals]
  if {![llength $times]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc row {clock group arrivals {offset 0}} {
  set figures [spread $arrivals]
  if {![llength $figures]} {
    puts $::out [format "%-6s %-24s %6d" $clock $group 0]
    return
  }
  lassign $figures low high mean
  puts $::out [format "%-6s %-24s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [dict size $arrivals] \
    [expr {$low - $offset}] [expr {$high - $offset}] [expr {$mean - $offset}] [expr {$high - $low}]]
}

# The sinks of one plane, or of the top when the name has no plane prefix
proc part {arrivals prefix} {
  dict filter $arrivals script {pin time} {
    expr {$prefix eq "" ? ![regexp {^u_plane[0-9]+/} $pin] : [string match $prefix/* $pin]}
  }
}

# Lane input registers (DR-11): the registers that the lane's data ports
# reach, against the rest of the lane's tree. In the flat design the walk
# starts from the plane's own nets, because get_fanout stops at a
# hierarchical pin.
proc input_registers {clock sources} {
  set registers [get_cells -quiet -of_objects [get_fanout -from $sources -endpoints_only]]
  set found {}
  foreach pin [get_pins -quiet -of_objects $registers -filter "is_register_clock == 1"] {
    dict set found [get_full_name $pin] 1
  }
  return $found
}

proc early_branch {clock arrivals sources offset label} {
  set inputs [input_registers $clock $sources]
  set own [dict filter $arrivals script {pin time} {dict exists $inputs $pin}]
  set rest [dict filter $arrivals script {pin time} {expr {![dict exists $inputs $pin]}}]
  row $clock "$label inputs" $own $offset
  row $clock "$label rest" $rest $offset
  if {![dict size $own] || ![dict size $rest]} {
    fault "$clock $label: no input registers or no other registers found"
    return
  }
  set gap [expr {[lindex [spread $rest] 2] - [lindex [spread $own] 2]}]
  puts $::out [format "%s %s: input registers %.1f ps ahead of the rest of the tree on the mean" $clock $label $gap]
  if {!$::judged} {
    return
  }
  if {$gap <= 0} {
    fault [format "%s %s input registers not ahead of the rest of the tree on the mean (DR-11), %.1f ps later" $clock $label [expr {0.0 - $gap}]]
  } else {
    puts $::out [format "AHEAD %s %s: %s %s %.1f ps" $::level $::corner $clock $label $gap]
  }
}

# Arrival at a plane's clock pin: the top's driver of the net that reaches
# it, so that the top's wire to the pin counts into the plane's share
proc pin_arrival {pin} {
  set net [get_nets -of_objects $pin]
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $other is_hierarchical]} {
      return [get_property $other arrival_max_rise]
    }
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    return 0.0
  }
  fault "no driver found for [get_full_name $pin]"
  return 0.0
}

# Feedthrough columns against the mean arrival that their port budgets count
# from, as the sign-off helper takes it: midway between the early and late
# arrival, over the clock's registers outside the macros. The west column is
# found from the fwd_in ports and the east column from the fwd_out ports.
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc column_offsets {label ports registers mean} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $registers] -filter "is_register_clock == 1"]
  set offsets [lmap pin $pins {expr {[midway $pin] - $mean}}]
  if {[llength $offsets] != [llength $ports]} {
    fault "feedthrough $label column: [llength $offsets] registers for [llength $ports] ports"
    return
  }
  puts $::out [format "OFFSET %s %s %s: %d registers, %.1f to %.1f ps, mean %+.1f ps from the core mean arrival" \
    $::level $::corner $label [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
}

proc feedthrough_offsets {} {
  set mean [mean_clock_arrival core]
  puts $::out [format "core mean arrival at the top's registers (sign-off helper): %.1f ps" $mean]
  set inputs [get_ports fwd_in*]
  set outputs [get_ports fwd_out*]
  column_offsets west $inputs [get_fanout -from $inputs -endpoints_only] $mean
  column_offsets east $outputs [get_fanin -to $outputs -startpoints_only] $mean
}

set header [format "%-6s %-24s %6s %8s %8s %8s %8s" clock sinks count min max mean spread]

# Plane alone, from its own pins
if {$level eq "plane"} {
  puts $out $header
  foreach lane {lane0 lane1} {
    set arrivals [sinks [get_clocks $lane]]
    row $lane all $arrivals
    early_branch $lane $arrivals [get_ports "${lane}_data* ${lane}_valid ${lane}_am"] 0 plane
    lassign [spread $arrivals] low high
    judge "$lane insertion from the plane pin" $high $::env(CLOCK_LANE_INSERTION)
    judge "$lane skew" [expr {$high - $low}] $::env(CLOCK_LANE_SKEW)
  }
  set arrivals [sinks [get_clocks core]]
  row core all $arrivals
  puts $out "core: the plane's share of the core tree, judged from the block pin in the flat session"
}

# Top alone, planes and SRAMs as their timing models
if {$level eq "top"} {
  puts $out $header
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrivals [sinks $clock]
    set kinds {}
    dict for {pin time} $arrivals {
      dict set kinds [kind $pin] $pin $time
    }
    foreach {kind label} {register registers sram "SRAM clock pins" plane "plane clock pins"} {
      if {[dict exists $kinds $kind]} {
        row $name $label [dict get $kinds $kind]
      }
    }
    if {[string match lane* $name]} {
      puts $out "$name: reaches only a plane pin here, judged from that pin in the plane and flat sessions"
    }
    if {$name eq "core"} {
      set own [dict merge {} {*}[lmap kind {register sram} {expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}}]]
      lassign [spread $own] low high
      judge "core insertion to the top's sinks" $high $::env(CLOCK_CORE_INSERTION)
    }
  }
  feedthrough_offsets
}

# The whole hierarchy: the core clock from the block's pin, each lane from
# its plane's pin
if {$level eq "flat"} {
  puts $out $header
  set core [sinks [get_clocks core]]
  row core top [part $core ""]
  set plane_sinks {}
  foreach plane $planes {
    set own [part $core $plane]
    row core $plane $own
    set plane_sinks [dict merge $plane_sinks $own]
  }
  row core "all planes" $plane_sinks
  row core all $core
  lassign [spread $core] low high
  judge "core insertion from clk_core to every sink" $high $::env(CLOCK_CORE_INSERTION)
  lassign [spread $plane_sinks] low high
  judge "core skew across the planes" [expr {$high - $low}] $::env(CLOCK_CORE_SKEW)

  foreach plane $planes {
    foreach lane_pin {clk_lane0 clk_lane1} {
      set pin [get_pins $plane/$lane_pin]
      set clock [plane_clock $plane $lane_pin]
      set name [get_name $clock]
      set offset [pin_arrival $pin]
      set arrivals [sinks $clock]
      puts $out [format "%s at %s: %.1f ps" $name [get_full_name $pin] $offset]
      row $name "$plane from its pin" $arrivals $offset
      set lane [string range $lane_pin 4 end]
      early_branch $name $arrivals [get_nets "$plane/${lane}_data* $plane/${lane}_valid $plane/${lane}_am"] $offset $plane
      lassign [spread $arrivals] low high
      judge "$name insertion from $plane/$lane_pin" [expr {$high - $offset}] $::env(CLOCK_LANE_INSERTION)
      judge "$name skew" [expr {$high - $low}] $::env(CLOCK_LANE_SKEW)
    }
  }
}

# Clock-path slew limit
# Only where the constraints set one: every pin of every clock's network
# is then held to it.
set limit ""
set sdc_text ""
foreach file [concat [list $::env(FLAT_SDC)] [glob -nocomplain [file join [file dirname $::env(FLAT_SDC)] *.tcl]]] {
  set channel [open $file]
  append sdc_text [read $channel] "\n"
  close $channel
}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {\s([0-9]+(?:\.[0-9]+)?)(?:\s|$)} $line -> value]} {
      fault "unparsed clock-path transition limit: [string trim $line]"
      continue
    }
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }
}
puts $out ""
if {$limit eq ""} {
  puts $out "The constraints set no clock-path transition limit (set_max_transition -clock_path), so clock slew is not measured here."
} else {
  set worst 0
  set worst_pin ""
  set over 0
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![llength [get_property $pin clocks]]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts $out [format "clock-path slew: %d pins, worst %.1f ps at %s, limit %s ps" $count $worst $worst_pin $limit]
  if {$count == 0} {
    fault "no clock network pin found for the slew limit"
  } elseif {$over > 0} {
    fault [format "%d clock pins above the %s ps clock-path transition limit, worst %.1f ps at %s" $over $limit $worst $worst_pin]
  }
}

puts $out "DONE $level $corner"
close $out
