# Port buffers
# Sign-off wants a buffer between every port that switches and the logic, a
# hardened block's pins included. The ports that CTS_PORT_DELAY_PORTS names
# get a delay cell, for hold. Ports already behind a buffer are left as
# they are. A port may sit on a held net, such as a feedthrough
# wire, and the hold then passes to both halves.
proc is_buffer_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [expr {![get_property $cell is_macro] && [string match BUF* [get_property $cell ref_name]]}]
}

set buffered 0
foreach port [get_ports $::env(CTS_BUFFERED_PORTS)] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern [setting CTS_UNBUFFERED_PORTS] {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength $pins] == 1 && [is_buffer_pin $pins]} {
    continue
  }
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  set held [$db_net isDoNotTouch]
  $db_net setDoNotTouch 0
  # Beside the pin, so that the port's wire stays its own
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[get_property $port direction] ne "input" && [llength $loads] > 0} {
    # An output whose driver also feeds cells, such as a chain's last flop
    # on a feedthrough wire: the buffer takes the port alone, so that the
    # cells' wire keeps its driver.
    # The port keeps the net of its own name, and the cells' side is
    # renamed, so that no netlist joins the two by name.
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)]
    set inst [odb::dbInst_create $block $master port_split_$buffered]
    set port_net_name [$db_net getName]
    $db_net rename port_split_net_$buffered
    set port_net [odb::dbNet_create $block $port_net_name]
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm A] connect $db_net
    [$inst findITerm Y] connect $port_net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    if {$held} {
      $db_net setDoNotTouch 1
      $port_net setDoNotTouch 1
    }
  } else {
    set cell $::env(CTS_PORT_BUFFER)
    foreach pattern [setting CTS_PORT_DELAY_PORTS] {
      if {[string match $pattern $name]} {
        set cell $::env(CTS_PORT_DELAY_BUFFER)
      }
    }
    set buffer [insert_buffer -buffer_cell $cell -net $net -buffer_name port_buffer \
      -net_name port_net -location [list [microns $x] [microns $y]]]
    if {$held} {
      $db_net setDoNotTouch 1
      [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setDoNotTouch 1
    }
  }
  incr buffered
}

# Every port buffer is held, so that no later repair takes it out
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_buffer* [$inst getName]] || [string match port_split_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
puts "port buffers: $buffered"
