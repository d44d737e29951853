# A chip around one copy of the top, read as integration reads it: the top's
# timing model, chip clocks on its clock pins, resets from chip ports, and the
# exceptions that the integration notes give

set lib $::env(HANDOFF_CHIP_LIB)
set work $::env(HANDOFF_CHIP_WORK)
read_liberty $lib

# Chip netlist
set cell [get_lib_cells -quiet */$::env(TOP)]
if {[llength $cell] != 1} {
  puts "handoff_chip: $lib has no single cell $::env(TOP)"
  exit 1
}
set ports {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[string match clk_* $name] || [string match rst_*_n $name]} {
    lappend ports $name
  }
}
set ports [lsort $ports]
set channel [open $work/chip.v w]
puts $channel "module chip ([join $ports {, }]);"
foreach port $ports {
  puts $channel "  input $port;"
}
puts $channel "  $::env(TOP) u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/chip.v
link_design chip

puts "handoff_chip: model $lib"
foreach file $::env(HANDOFF_CHIP_SDC) {
  puts "handoff_chip: constraints $file"
  read_sdc $file
}

# Every path that starts at a reset port, either way
set resets [get_ports rst_*_n]
puts "handoff_chip: reset ports [llength $resets]"
set count 0
foreach delay {max min} {
  foreach path [find_timing_paths -from $resets -path_delay $delay -group_path_count 1000 -endpoint_path_count 10] {
    puts [format "handoff_chip: %s path %s to %s (%s), slack %.2f ps" $delay [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]] [get_property $path slack]]
    incr count
  }
}
puts "handoff_chip: paths from reset ports $count"
puts "handoff_chip: done"
