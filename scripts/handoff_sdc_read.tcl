# A written SDC read back with the hand-off netlist and models alone

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)

puts "handoff_sdc_read: reading $::env(HANDOFF_SDC_OUT)"
read_sdc $::env(HANDOFF_SDC_OUT)
puts "handoff_sdc_read: clocks [llength [all_clocks]]"
puts "handoff_sdc_read: done"
