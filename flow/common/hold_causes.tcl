# Hold ends by cause, for the run records: report_hold_causes NAME MARGIN
#
# Each hold end of every scene with less slack than MARGIN is put in the first class that fits:
# a crossing between clocks, a port path, the planes' boundary, an SRAM pin,
# the feedthrough, a scan input behind another clock leaf than its driver's,
# a scan input on the same leaf, or a functional path between registers.

proc clock_leaf {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] 0]
}

proc pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc hold_cause {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  set start_inst [pin_instance $start]
  set end_inst [pin_instance $end]
  foreach inst [list $start_inst $end_inst] {
    set cell [get_cells $inst]
    if {[get_property $cell is_macro]} {
      return [expr {[string match fakeram_* [get_property $cell ref_name]] ? "sram" : "plane_boundary"}]
    }
  }
  foreach inst [list $start_inst $end_inst] {
    if {[string match u_feedthrough* $inst]} {
      return feedthrough
    }
  }
  if {[get_name $end] eq "SI" || [string match */SI [get_full_name $end]]} {
    set start_clock_pin [register_clock_pin $start]
    set end_clock_pin [register_clock_pin $end]
    if {$start_clock_pin ne "" && $end_clock_pin ne "" &&
        [clock_leaf $start_clock_pin] ne [clock_leaf $end_clock_pin]} {
      return scan_between_leaves
    }
    return scan_same_leaf
  }
  return register_to_register
}

proc report_hold_causes {name margin} {
  set out [open [build_file reports/${name}_hold_causes.txt] w]
  puts $out [format "%-12s %-22s %8s %10s %12s" scene cause misses worst_ps "below_$margin"]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set misses [dict create]
    set below [dict create]
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                    -group_path_count 200000 -endpoint_path_count 1] {
      set cause [hold_cause $path]
      set slack [get_property $path slack]
      dict incr below $cause
      if {$slack < 0} {
        dict incr misses $cause
      }
      if {![dict exists $worst $cause] || $slack < [dict get $worst $cause]} {
        dict set worst $cause $slack
      }
    }
    foreach cause [lsort [dict keys $below]] {
      set count [expr {[dict exists $misses $cause] ? [dict get $misses $cause] : 0}]
      puts $out [format "%-12s %-22s %8d %10.1f %12d" $scene $cause $count [dict get $worst $cause] [dict get $below $cause]]
    }
    if {[dict size $below] == 0} {
      puts $out [format "%-12s %-22s %8d %10s %12d" $scene none 0 - 0]
    }
  }
  close $out
  puts "hold ends by cause in [build_file reports/${name}_hold_causes.txt]"
}
