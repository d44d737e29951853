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

# The top's constraints as its sign-off resolved them, in ns and fF
set ::clock_tree_built 1
if {[info exists ::env(FLAT_SDC_UNITS)] && $::env(FLAT_SDC_UNITS) eq "ns"} {
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(FLAT_SDC)
  set_cmd_units -time ps -capacitance fF
} else {
  read_sdc $::env(FLAT_SDC)
}

# Port references
# A port budget counts from the top's own mean clock arrival, which the
# top's sign-off resolves into a reference pin of the top. Read flat, the
# helper would take the planes' registers into the mean as well, and the
# reference would move into a plane. Each reference inside a plane is
# counted, and the check fails on any.
proc plane_references {planes} {
  set file [file join [pwd] [file rootname $::env(FLAT_OUT)].constraints.sdc]
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach {- name} [regexp -all -inline -- {-reference_pin \[get_pins \{?([^\]\}]+)\}?\]} $text] {
    foreach plane $planes {
      if {[string match "$plane/*" $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# Plane exceptions at the top
# The top's constraints see each plane as a timing model, so its lane and
# core crossings and its reset pins carry no exception there. In the flat
# netlist those paths reach real registers, so we give them the bounds of
# the plane's functional constraints: 640 ps on every crossing between a
# lane and the core without a hold check, and 640 ps from every reset port
# through the plane's reset pins, the sum of the top's and the plane's
# shares. In the shift mode each clock port has a scan clock of its own, so
# the same exceptions serve there.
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
  foreach lane_pin {clk_lane0 clk_lane1} {
    set lane [plane_clock $plane $lane_pin]
    if {[get_name $lane] eq [get_name $core]} {
      puts "FLAT-ERROR: $plane/$lane_pin and $plane/clk_core have one clock, [get_name $core]"
      exit 1
    }
    set_max_delay 640 -ignore_clock_latency -from $lane -to $core
    set_max_delay 640 -ignore_clock_latency -from $core -to $lane
    set_false_path -hold -from $lane -to $core
    set_false_path -hold -from $core -to $lane
  }
  set reset_pins [get_pins "$plane/rst_core_n $plane/rst_lane0_n $plane/rst_lane1_n"]
  set_max_delay 640 -ignore_clock_latency -through $reset_pins
  set_false_path -hold -through $reset_pins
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
