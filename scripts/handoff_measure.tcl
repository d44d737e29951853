# Routed timing of the ports whose model values handoff_check.py compares

source $::env(FLOW_COMMON)/init.tcl

set ::env(SDC_NO_DRIVERS) 1
set out $::env(HANDOFF_MEASURED)

read_db $::env(HANDOFF_FROM)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $out.spef
write_spef $spef

# The model leaves clock uncertainty to the level above, and its output
# tables start at no outside load
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
read_spef $spef

set channel [open $::env(HANDOFF_REQUEST)]
set request [split [string trim [read $channel]] "\n"]
close $channel

# Clocks defined on a clock port
proc port_clocks {port} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend found [get_name $clock]
      }
    }
  }
  if {$found eq ""} {
    fail "no clock on $port"
  }
  return $found
}

# The model's setup value is the data delay from the port beyond the capture
# latency less the setup time, and its hold value the capture latency and hold
# time beyond the early data delay, each at the worst register of the pin's
# clock. A clock on several ports counts at every register it reaches.
proc input_value {port edge kind clocks} {
  set worst ""
  foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $kind -group_path_count 1000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {[get_name $clock] ni $clocks} {
      continue
    }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set data [expr {[get_property $path arrival] - $start}]
    if {$kind eq "max"} {
      set value [expr {$data - ([get_property $path required] - [get_property $clock period])}]
    } else {
      set value [expr {[get_property $path required] - $data}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Latest or earliest arrival at an output from a register of the clock pin
proc output_value {port edge kind clocks} {
  set found ""
  foreach path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $kind -group_path_count 1000 -endpoint_path_count 1000] {
    if {[get_name [get_property $path startpoint_clock]] ni $clocks} {
      continue
    }
    set arrival [get_property $path arrival]
    if {$found eq "" || ($kind eq "max" && $arrival > $found) || ($kind eq "min" && $arrival < $found)} {
      set found $arrival
    }
  }
  return [expr {$found eq "" ? "none" : $found}]
}

set lines {}
foreach entry $request {
  lassign $entry kind port clock_pin
  if {$kind ne "input"} {
    continue
  }
  set clocks [port_clocks $clock_pin]
  foreach edge {rise fall} {
    lappend lines "$port setup $edge [input_value $port $edge max $clocks]"
    lappend lines "$port hold $edge [input_value $port $edge min $clocks]"
  }
}

# The model's clock to output arcs carry no derate, since the level above
# derates them again; its port checks do carry them
unset_timing_derate
foreach entry $request {
  lassign $entry kind port clock_pin
  if {$kind ne "output"} {
    continue
  }
  set clocks [port_clocks $clock_pin]
  foreach edge {rise fall} {
    lappend lines "$port late $edge [output_value $port $edge max $clocks]"
    lappend lines "$port early $edge [output_value $port $edge min $clocks]"
  }
}

set channel [open $out w]
puts $channel [join [concat $lines done] "\n"]
close $channel
file delete $spef
