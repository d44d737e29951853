# One corner and mode of the whole hierarchy, planes linked from their own netlists

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
# The open timer keeps the hierarchy without being asked and has no -hier
if {[catch {link_design -hier $::env(FLAT_DESIGN)}]} {
  link_design $::env(FLAT_DESIGN)
}

# Parasitics
# FLAT_SPEFS pairs an instance path with its file; "-" is the top itself
set planes {}
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
    lappend planes $path
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Plane exceptions at the top
# The top's constraints see each plane as a timing model, so its lane and
# core crossings and its reset pins carry no exception there. In the flat
# netlist those paths reach real registers, so we give them the bounds of
# the plane's functional constraints: 640 ps on every crossing between a
# lane and the core, and on every reset pin, without a hold check. A mode
# in which one clock reaches all three pins (scan shift) has no crossing
# between clocks; there only the synchronizers' first stages are left out
# of the hold check (see below).
#
# The clock at a plane pin is read from the cells that the pin's net inside
# the plane reaches, because a hierarchical pin does not always report it.
proc plane_clock {plane port} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets $plane/$port]] {
    if {![get_property $pin is_hierarchical]} {
      foreach clock [get_property $pin clocks] {
        dict set found [get_name $clock] $clock
      }
    }
  }
  if {[dict size $found] != 1} {
    puts "FLAT-ERROR: $plane/$port has [dict size $found] clocks ([dict keys $found]), not one"
    exit 1
  }
  return [lindex [dict values $found] 0]
}

foreach plane $planes {
  set core [plane_clock $plane clk_core]
  set crossings 0
  foreach lane_pin {clk_lane0 clk_lane1} {
    set lane [plane_clock $plane $lane_pin]
    if {[get_name $lane] eq [get_name $core]} {
      continue
    }
    set_max_delay 640 -ignore_clock_latency -from $lane -to $core
    set_max_delay 640 -ignore_clock_latency -from $core -to $lane
    set_false_path -hold -from $lane -to $core
    set_false_path -hold -from $core -to $lane
    incr crossings
  }
  if {$crossings > 0} {
    set reset_pins [get_pins "$plane/rst_core_n $plane/rst_lane0_n $plane/rst_lane1_n"]
    set_max_delay 640 -ignore_clock_latency -through $reset_pins
    set_false_path -hold -through $reset_pins
  } else {
    # Shift mode: one clock reaches the lane and core pins alike, but the top
    # clocks the lane pins some 230 ps ahead of the core pins, as its lane
    # budgets ask. The paths between a plane's domains start only at the
    # registers that the plane's sign-off configuration declares as its
    # crossings (Gray pointers, flush handshake, overflow flag and buffer
    # words), and end at synchronizers or at registers qualified by them,
    # which take asynchronous inputs by design. Their hold is left out here
    # as in the functional mode, and so is the removal of the reset
    # synchronizers. In this mode the scan flops take their scan inputs, and
    # the scan shift check shows every chain shifting its pattern.
    set sources {}
    foreach pattern $::env(FLAT_PLANE_CROSSINGS) {
      set sources [concat $sources [get_cells -quiet "$plane/$pattern*"]]
    }
    set reset_stages [get_pins -quiet "$plane/*_reset*.stage*/RESETN"]
    if {[llength $sources] == 0 || [llength $reset_stages] == 0} {
      puts "FLAT-ERROR: no crossing registers or reset synchronizers found in $plane"
      exit 1
    }
    set_false_path -hold -from $sources
    set_false_path -hold -to $reset_stages
  }
}

# Nets that drive a load and have no parasitics
# Unloaded outputs (such as an adder's unused carry) are not counted.
proc unannotated_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend missing "$name (unknown driver)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  if {[regexp {Found ([0-9]+) partially unannotated} $text -> partial] && $partial > 0} {
    lappend missing "$partial partially annotated drivers"
  }
  return $missing
}
