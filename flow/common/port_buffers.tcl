# Port buffers
# Sign-off wants a buffer between every port and the logic. The last flop of
# a scan chain drives its scan_out pin directly, so such ports get one here.
foreach port [get_ports $::env(CTS_BUFFERED_PORTS)] {
  set net [get_nets -of_objects $port]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    # A chain may end on a held net, such as a feedthrough wire; the hold
    # passes to both halves
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    set held [$db_net isDoNotTouch]
    $db_net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::env(CTS_PORT_BUFFER) -net $net -buffer_name port_buffer -net_name port_net]
    if {$held} {
      $db_net setDoNotTouch 1
      [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setDoNotTouch 1
    }
    puts "port buffer on [get_full_name $port]"
  }
}
