# Arrival of each Gray pointer bit at its synchronizer, at one corner

foreach lib $::env(GRAY_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(GRAY_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design -hier $::env(GRAY_TOP)}]} {
  link_design $::env(GRAY_TOP)
}

# GRAY_SPEFS pairs an instance path with its file; "-" is the design itself
foreach {path spef} $::env(GRAY_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(GRAY_SDC)

# Drivers that the parasitics leave out, so that a path through them fails
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
}

# Time the crossings as ordinary paths in this session only. The SDC bounds
# them with a max delay and no hold check, which would leave their early
# arrivals untimed.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {[get_name $from] ne [get_name $to]} {
      unset_path_exceptions -setup -hold -from $from -to $to
    }
  }
}

set corner $::env(GRAY_CORNER)
set out [open $::env(GRAY_OUT) w]
set faults 0
proc fault {text} {
  puts $::out "fault $::corner $text"
  incr ::faults
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc clock_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
}

# Data arrival at the far end of the crossing path from cell, in the frame of
# the launching edge at the clock's source. The path's first point is the
# flop's output, whose own arrival checks the frame.
proc crossing_arrival {cell kind} {
  set launch [clock_of [clock_pin $cell]]
  set others {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne $launch} {
      lappend others $clock
    }
  }
  set found {}
  foreach path [find_timing_paths -from $cell -to $others -path_delay $kind -group_path_count 100 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set capture [get_property $path endpoint_clock]
    if {$capture ne "" && [get_name $capture] ne $launch} {
      lappend found $path
    }
  }
  if {[llength $found] != 1} {
    return [list "" [llength $found]]
  }
  set path [lindex $found 0]
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set output [get_property $first pin]
  set own {}
  foreach edge {rise fall} {
    lappend own [get_property $output arrival_${kind}_$edge]
  }
  set start [get_property $first arrival]
  if {min(abs($start - [lindex $own 0]), abs($start - [lindex $own 1])) > 0.5} {
    return [list "" "frame"]
  }
  foreach point $points {
    if {[dict exists $::unannotated [get_full_name [get_property $point pin]]]} {
      return [list "" "unannotated"]
    }
  }
  set endpoint [get_property $path endpoint]
  return [list [get_full_name $endpoint] [get_property $last arrival] [get_name [get_property $path endpoint_clock]]]
}

# Buses of every instance, where "-" stands for the plane alone
set bits 0
foreach instance $::env(GRAY_INSTANCES) {
  set prefix [expr {$instance eq "-" ? "" : "$instance/"}]
  foreach pattern $::env(GRAY_BUSES) {
    set cells [get_cells -quiet "${prefix}${pattern}*"]
    if {[llength $cells] == 0} {
      fault "no cells match ${prefix}${pattern}"
      continue
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {![regexp {^(.*)\[(\d+)\][^\[\]]*$} $name -> bus index]} {
        fault "no bit index in $name"
        continue
      }
      set launch_pin [clock_pin $cell]
      if {$launch_pin eq "" || [clock_of $launch_pin] eq ""} {
        fault "$name has no single launching clock"
        continue
      }
      if {[catch {
        lassign [crossing_arrival $cell max] late_end late late_clock
        lassign [crossing_arrival $cell min] early_end early early_clock
      } error]} {
        fault "$name: $error"
        continue
      }
      if {$late_end eq "" || $early_end eq ""} {
        # crossing_arrival gives the number of crossing endpoints, or why the path is unusable
        fault "$name: late $late, early $early (one crossing endpoint expected, in frame and with parasitics)"
        continue
      }
      if {$late_end ne $early_end} {
        fault "$name: early and late paths end at $early_end and $late_end"
        continue
      }
      set sync [get_cells -of_objects [get_pins $late_end]]
      set capture_pin [clock_pin $sync]
      puts $out [format "bit %s %s %s %s %s %s %s %.3f %.3f %.3f %.3f %.3f %.3f" $corner $bus $index \
        $name [get_full_name $sync] [clock_of $launch_pin] $late_clock \
        [get_property $launch_pin arrival_min_rise] [get_property $launch_pin arrival_max_rise] \
        $early $late \
        [get_property $capture_pin arrival_min_rise] [get_property $capture_pin arrival_max_rise]]
      incr bits
    }
  }
}
puts $out "bits $corner $bits"
close $out
puts "gray_measure: $corner done, $bits bits, $faults faults"
