# Scan: flop swap, clock domains, chains by location and the scan_en tree

proc block {} {
  return [ord::get_db_block]
}

# Any size of scan flop, since repairs may resize the twins
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The net that drives an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Plain flops become their scan twins under the same name, so that the
# equivalence check still pairs them with the RTL's registers. SI stays open
# until the chains are stitched after placement.
proc swap_scan_flops {} {
  set twins $::env(SCAN_TWINS)
  set enable [port_net $::env(SCAN_ENABLE)]
  set flops {}
  foreach inst [[block] getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set twin [[ord::get_db] findMaster [dict get $twins [[$inst getMaster] getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
  }
  global_connect
  return [llength $flops]
}

# Clock domains: the clock port reached backwards through buffers,
# inverters and clock gates
proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
      return $iterm
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm [clock_input [$driver getInst]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc flop_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  return [clock_root $clock]
}

# A clock gate is a sequential cell whose output clocks other cells
proc is_clock_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getSigType] eq "CLOCK" && [$load isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Macros (SRAMs and hardened blocks) are sequential masters too, but no flops
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getType] ne "BLOCK" && ![is_clock_gate $inst]}]
}

# A flop whose D cone, within a few gates, holds a flop of another domain
# takes data across domains: a synchronizer's first stage, or a register
# that an elastic buffer's read side loads. Neither may end a chain.
proc is_first_stage {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < $::env(SCAN_CROSSING_DEPTH) && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[is_macro $source]} {
        continue
      }
      if {[is_flop $source]} {
        set other [flop_domain $source]
        if {$other ne "" && $other ne $domain} {
          return 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands across the core from the top down, each band
# walked in the other direction from the last
proc serpentine {insts band} {
  set keyed {}
  set top [[[block] getCoreArea] yMax]
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int(($top - $y) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc scan_port_bit {name index} {
  return "$name\[$index\]"
}

# A flop whose output reaches a port, straight or through buffers and
# inverters
proc drives_port {inst} {
  set nets [list [pin_net $inst QN]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer_like $load]} {
          lappend next [[signal_pin $load OUTPUT] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# The last flop of a chain is neither a synchronizer's first stage nor a
# flop that drives a port: the nearest earlier flop that is neither takes
# its place. A port's driver that also drove the scan output got the scan
# output's load in its timing model, 350 ps late at the plane's edge.
proc settle_chain_end {chain barred} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![dict exists $barred [lindex $chain $i]]} {
      break
    }
  }
  if {$i < 0} {
    fail "no flop of a chain may end it"
  }
  if {$i != $last} {
    set flop [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $flop
  }
  return $chain
}

# Hang the chain's last QN on the scan output port, in place of what the
# RTL ties there, and drop the tie logic that no longer drives anything
proc connect_scan_out {port net} {
  set bterm [[block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old
  }
  $bterm connect $net
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# The edge of the die that holds a port, and the port's place along it
proc port_edge {bterm} {
  set die [[block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return [list west [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  fail "port [$bterm getName] is not on the die's edge"
}

# A cell's place as {along depth}: along the edge, and its distance from it
proc edge_place {inst edge} {
  set die [[block] getDieArea]
  lassign [center $inst] x y
  switch $edge {
    west { return [list $y [expr {$x - [$die xMin]}]] }
    east { return [list $y [expr {[$die xMax] - $x}]] }
    north { return [list $x [expr {[$die yMax] - $y}]] }
    south { return [list $x [expr {$y - [$die yMin]}]] }
  }
}

# Columns of one band width at growing (or, back, shrinking) distance from
# the edge, each walked along the edge the other way from the last
proc columns_from_edge {places band back} {
  set keyed {}
  foreach item $places {
    lassign $item along depth inst
    set column [expr {int($depth / $band)}]
    lappend keyed [list $column [expr {$column % 2 ? -$along : $along}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  if {$back} {
    set keyed [lsort -integer -decreasing -index 0 $keyed]
  } else {
    set keyed [lsort -integer -index 0 $keyed]
  }
  return [lmap item $keyed {lindex $item 2}]
}

# A chain of a strip along the edge: out from the edge in the strip's lower
# half and back in its upper half, so that it starts and ends at the edge
proc out_and_back {places band} {
  set places [lsort -integer -index 0 $places]
  set half [expr {[llength $places] / 2}]
  set out [columns_from_edge [lrange $places 0 [expr {$half - 1}]] $band 0]
  set back [columns_from_edge [lrange $places $half end] $band 1]
  return [concat $out $back]
}

# A scan port goes to the free track of its layer on its edge nearest the
# place wanted along that edge. Other ports keep two tracks of room.
proc move_scan_port {name along} {
  set bterm [[block] findBTerm $name]
  lassign [port_edge $bterm] edge
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$pin_box getTechLayer]
  set grid [[block] findTrackGrid $layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set room [expr {2 * [$layer getPitch]}]
  set taken {}
  foreach other [[block] getBTerms] {
    if {$other eq $bterm} {
      continue
    }
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        lassign [port_edge $other] other_edge other_along
        if {$other_edge eq $edge} {
          lappend taken $other_along
        }
      }
    }
  }
  set best ""
  foreach track $tracks {
    if {$best ne "" && abs($track - $along) >= abs($best - $along)} {
      continue
    }
    set clear 1
    foreach other $taken {
      if {abs($other - $track) < $room} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $track
    }
  }
  if {$best eq ""} {
    fail "no free track for $name on [$layer getName]"
  }
  set die [[block] getDieArea]
  switch $edge {
    west { set location [list [microns [$die xMin]] [microns $best]] }
    east { set location [list [microns [$die xMax]] [microns $best]] }
    north { set location [list [microns $best] [microns [$die yMax]]] }
    south { set location [list [microns $best] [microns [$die yMin]]] }
  }
  place_pin -pin_name $name -layer [$layer getName] -location $location -force_to_die_boundary
}

# Chains by SCAN_CHAINS (chain:clock port). The flops of a domain are split
# into strips of equal count along the edge that holds the domain's scan
# ports, one strip a chain. Each chain runs out and back in its strip, and its
# scan ports are moved beside its first and last flop, so that neither port
# path crosses the die.
proc stitch_scan_chains {} {
  set domains {}
  set barred {}
  set firsts 0
  set drivers 0
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set domain [flop_domain $inst]
    if {$domain eq ""} {
      fail "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $domain $inst
    if {[is_first_stage $inst $domain]} {
      dict set barred $inst 1
      incr firsts
    } elseif {[drives_port $inst]} {
      dict set barred $inst 1
      incr drivers
    }
  }

  set chains_of {}
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] chain port
    dict lappend chains_of $port $chain
  }
  dict for {domain flops} $domains {
    if {![dict exists $chains_of $domain]} {
      fail "no scan chain takes the [llength $flops] flops of $domain"
    }
  }

  set band [dbu $::env(SCAN_BAND)]
  set report {}
  dict for {port chains} $chains_of {
    if {![dict exists $domains $port]} {
      fail "scan chains $chains of $port have no flops"
    }
    set first_port [[block] findBTerm [scan_port_bit $::env(SCAN_IN) [lindex $chains 0]]]
    if {$first_port eq "NULL"} {
      fail "no port [scan_port_bit $::env(SCAN_IN) [lindex $chains 0]]"
    }
    lassign [port_edge $first_port] edge
    set places {}
    foreach inst [dict get $domains $port] {
      lappend places [list {*}[edge_place $inst $edge] $inst]
    }
    set places [lsort -integer -index 0 $places]
    set count [llength $places]
    set parts [llength $chains]
    for {set k 0} {$k < $parts} {incr k} {
      set from [expr {$k * $count / $parts}]
      set to [expr {($k + 1) * $count / $parts - 1}]
      set chain [settle_chain_end [out_and_back [lrange $places $from $to] $band] $barred]
      set index [lindex $chains $k]
      set scan_in [scan_port_bit $::env(SCAN_IN) $index]
      set scan_out [scan_port_bit $::env(SCAN_OUT) $index]
      move_scan_port $scan_in [lindex [edge_place [lindex $chain 0] $edge] 0]
      move_scan_port $scan_out [lindex [edge_place [lindex $chain end] $edge] 0]
      set net [port_net $scan_in]
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
      }
      connect_scan_out $scan_out $net
      set reach_in [lindex [edge_place [lindex $chain 0] $edge] 1]
      set reach_out [lindex [edge_place [lindex $chain end] $edge] 1]
      lappend report [list $index $port [llength $chain] [[lindex $chain end] getName] \
        [microns $reach_in] [microns $reach_out] $edge]
    }
  }
  foreach line [lsort -integer -index 0 $report] {
    lassign $line index port length last reach_in reach_out edge
    puts [format "scan chain %d: %s, %d flops, starts %.1f um and ends %.1f um from the %s edge, at %s" \
      $index $port $length $reach_in $reach_out $edge $last]
  }
  puts "kept off the chain ends: $firsts flops that take data across domains, $drivers that drive ports"
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  fail "[$inst getName] has no $direction pin"
}

# scan_en fans out to every scan flop and clock gate. The timing-driven
# placement already buffers it, but leaves nets of up to some fifty loads, so
# every net of its tree that drives more than SCAN_ENABLE_FANOUT loads gets
# buffers by location, level by level.
proc split_scan_enable_net {net level} {
  set buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set band [dbu $::env(SCAN_BAND)]
  set made 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout} {
      return $made
    }
    set insts {}
    foreach iterm $loads {
      lappend insts [$iterm getInst]
      set load_of([$iterm getInst]) $iterm
    }
    set ordered [serpentine $insts $band]
    for {set i 0} {$i < [llength $ordered]} {incr i $fanout} {
      set group [lrange $ordered $i [expr {$i + $fanout - 1}]]
      set name "scan_enable_buffer_${level}_[incr ::scan_enable_buffers]"
      set inst [odb::dbInst_create [block] $buffer $name]
      set out [odb::dbNet_create [block] "${name}_out"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        set iterm $load_of($load)
        $iterm disconnect
        $iterm connect $out
        lassign [center $load] x y
        incr sum_x $x
        incr sum_y $y
      }
      [signal_pin $inst OUTPUT] connect $out
      [signal_pin $inst INPUT] connect $net
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      incr made
    }
    array unset load_of
  }
}

proc buffer_scan_enable {} {
  set ::scan_enable_buffers 0
  set nets [list [port_net $::env(SCAN_ENABLE)]]
  set made 0
  set level 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      incr made [split_scan_enable_net $net $level]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer_like $inst]} {
          continue
        }
        lappend next [[signal_pin $inst OUTPUT] getNet]
      }
    }
    set nets $next
    incr level
  }
  global_connect
  puts "scan_en tree: $made buffers added, $level levels"
}

# Buffers and inverters, by their Liberty cells
proc is_buffer_like {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::buffer_like($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::buffer_like($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::buffer_like($name)
}

# Nets of the scan_en tree, from the port through its buffers. Repair would
# merge them into nets of more loads than the tree was built for, so each
# stage holds them while it repairs.
proc scan_enable_nets {} {
  set nets {}
  set pending [list [port_net $::env(SCAN_ENABLE)]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer_like [$iterm getInst]]} {
        lappend pending [[signal_pin [$iterm getInst] OUTPUT] getNet]
      }
    }
  }
  return $nets
}
