# Scan chains stitched again after the clock tree, by clock leaf. Needs scan.tcl.

# The tree buffer that clocks a flop. Behind a clock gate the flop groups
# with the gate's own leaf, and a flop on an unbuffered clock net groups by
# that net.
proc clock_leaf {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net:[$net getName]"
    }
    set source [$driver getInst]
    if {![[$source getMaster] isSequential] || ![is_clock_gate $source]} {
      return [$source getName]
    }
    set net [pin_net $source CLK]
  }
  fail "no clock leaf found for [$inst getName]"
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops of one leaf from the one nearest a point, each time on to the
# nearest left
proc nearest_walk {insts from} {
  set places {}
  foreach inst $insts {
    lappend places [list $inst [center $inst]]
  }
  set order {}
  while {[llength $places] > 0} {
    set best 0
    set best_distance ""
    set k 0
    foreach item $places {
      set d [manhattan [lindex $item 1] $from]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $k
        set best_distance $d
      }
      incr k
    }
    lassign [lindex $places $best] inst from
    lappend order $inst
    set places [lreplace $places $best $best]
  }
  return $order
}

# The leaves of a domain split into strips of about equal flop count along
# the edge of its scan ports, one strip a chain
proc split_leaves {leaves edge parts} {
  set keyed {}
  set total 0
  dict for {leaf insts} $leaves {
    set sum 0
    foreach inst $insts {
      incr sum [lindex [edge_place $inst $edge] 0]
    }
    lappend keyed [list [expr {$sum / [llength $insts]}] $leaf [llength $insts]]
    incr total [llength $insts]
  }
  set strips [lrepeat $parts {}]
  set before 0
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item - leaf count
    set k [expr {min($parts - 1, int(($before + $count / 2.0) * $parts / $total))}]
    lset strips $k [concat [lindex $strips $k] [list $leaf]]
    incr before $count
  }
  return $strips
}

# One strip's leaves out from the edge and back by their mean places, and
# the flops of each leaf by location
proc order_strip {leaf_names leaves edge band} {
  set places {}
  foreach leaf $leaf_names {
    set sum_along 0
    set sum_depth 0
    set insts [dict get $leaves $leaf]
    foreach inst $insts {
      lassign [edge_place $inst $edge] along depth
      incr sum_along $along
      incr sum_depth $depth
    }
    set count [llength $insts]
    lappend places [list [expr {$sum_along / $count}] [expr {$sum_depth / $count}] $leaf]
  }
  set chain {}
  set from ""
  foreach leaf [out_and_back $places $band] {
    set insts [dict get $leaves $leaf]
    if {$from eq ""} {
      set nearest [lindex $insts 0]
      foreach inst $insts {
        if {[lindex [edge_place $inst $edge] 1] < [lindex [edge_place $nearest $edge] 1]} {
          set nearest $inst
        }
      }
      set from [center $nearest]
    }
    set walked [nearest_walk $insts $from]
    lappend chain {*}$walked
    set from [center [lindex $walked end]]
  }
  return $chain
}

# A net of the old chains that now drives nothing goes, with the buffers
# that fed only it. A flop keeps its place and loses the open QN net.
proc prune_scan_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return 0
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    $driver disconnect
    odb::dbNet_destroy $net
    return 0
  }
  if {![is_buffer_like $inst]} {
    return 0
  }
  set input [[signal_pin $inst INPUT] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set removed 1
  if {$input ne "NULL"} {
    incr removed [prune_scan_net [$input getName]]
  }
  return $removed
}

proc leaf_changes {chain leaf_of} {
  set changes 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[dict get $leaf_of [lindex $chain $i]] ne [dict get $leaf_of [lindex $chain [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# Chains by SCAN_CHAINS as the first stitch has them, now by clock leaf.
# A chain of SCAN_COLUMN_CHAINS (chain:instance pattern) takes the flops of
# one column in the order of the column from south to north. The other
# chains of a domain take strips of its leaves along the edge of its scan
# ports, run out from the edge and back leaf by leaf, and walk each leaf's
# flops by location. The ports move beside the new first and last flops.
proc restitch_scan_chains {} {
  set band [dbu $::env(SCAN_BAND)]
  set chains_of {}
  set port_of {}
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] chain port
    dict lappend chains_of $port $chain
    dict set port_of $chain $port
  }
  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }

  # Old links off first, since the old last flops drive the scan outputs.
  # Held nets are freed for the time of the stitch.
  set held {}
  set old_nets {}
  foreach inst $flops {
    foreach pin {SI QN} {
      set net [pin_net $inst $pin]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        dict set held [$net getName] 1
        $net setDoNotTouch 0
      }
    }
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      dict set old_nets [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  dict for {chain -} $port_of {
    foreach name [list [scan_port_bit $::env(SCAN_IN) $chain] [scan_port_bit $::env(SCAN_OUT) $chain]] {
      set bterm [[block] findBTerm $name]
      if {$bterm eq "NULL"} {
        fail "no port $name"
      }
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        dict set held [$net getName] 1
        $net setDoNotTouch 0
      }
    }
    set bterm [[block] findBTerm [scan_port_bit $::env(SCAN_OUT) $chain]]
    if {[$bterm getNet] ne "NULL"} {
      dict set old_nets [[$bterm getNet] getName] 1
      $bterm disconnect
    }
  }

  set domains {}
  set barred {}
  set leaf_of {}
  foreach inst $flops {
    set domain [flop_domain $inst]
    if {$domain eq ""} {
      fail "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $domain $inst
    dict set leaf_of $inst [clock_leaf $inst]
    if {[is_first_stage $inst $domain] || [drives_port $inst]} {
      dict set barred $inst 1
    }
  }
  dict for {domain members} $domains {
    if {![dict exists $chains_of $domain]} {
      fail "no scan chain takes the [llength $members] flops of $domain"
    }
  }

  # Columns first, each ended, if its own flops may not end it, by the
  # nearest flop of its domain that may
  set new_chains {}
  set column_flops {}
  foreach entry [setting SCAN_COLUMN_CHAINS] {
    lassign [split $entry :] chain pattern
    if {![dict exists $port_of $chain]} {
      fail "column chain $chain is not among the scan chains"
    }
    set port [dict get $port_of $chain]
    set keyed {}
    foreach inst [dict get $domains $port] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lassign [center $inst] x y
        lappend keyed [list $y $x $inst]
        dict set column_flops $inst 1
      }
    }
    if {[llength $keyed] == 0} {
      fail "no flops of $port match $pattern for chain $chain"
    }
    set column [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    dict set new_chains $chain $column
  }
  dict for {chain column} $new_chains {
    if {![dict exists $barred [lindex $column end]]} {
      continue
    }
    set port [dict get $port_of $chain]
    set end [center [lindex $column end]]
    set best ""
    foreach inst [dict get $domains $port] {
      if {[dict exists $column_flops $inst] || [dict exists $barred $inst]} {
        continue
      }
      set d [manhattan [center $inst] $end]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best eq ""} {
      fail "no flop of $port may end chain $chain"
    }
    dict set column_flops $best 1
    dict set new_chains $chain [concat $column [list $best]]
  }

  dict for {port chains} $chains_of {
    if {![dict exists $domains $port]} {
      fail "scan chains $chains of $port have no flops"
    }
    set strip_chains {}
    foreach chain $chains {
      if {![dict exists $new_chains $chain]} {
        lappend strip_chains $chain
      }
    }
    if {[llength $strip_chains] == 0} {
      continue
    }
    lassign [port_edge [[block] findBTerm [scan_port_bit $::env(SCAN_IN) [lindex $strip_chains 0]]]] edge
    set leaves {}
    foreach inst [dict get $domains $port] {
      if {![dict exists $column_flops $inst]} {
        dict lappend leaves [dict get $leaf_of $inst] $inst
      }
    }
    foreach chain $strip_chains strip [split_leaves $leaves $edge [llength $strip_chains]] {
      if {[llength $strip] == 0} {
        fail "scan chain $chain of $port gets no leaf"
      }
      dict set new_chains $chain [settle_chain_end [order_strip $strip $leaves $edge $band] $barred]
    }
  }

  # Every scan flop on exactly one new chain
  set on_chain {}
  dict for {chain insts} $new_chains {
    foreach inst $insts {
      if {[dict exists $on_chain $inst]} {
        fail "[$inst getName] is on chains [dict get $on_chain $inst] and $chain"
      }
      dict set on_chain $inst $chain
    }
  }
  if {[dict size $on_chain] != [llength $flops]} {
    fail "the new chains hold [dict size $on_chain] of [llength $flops] scan flops"
  }

  # New links, and the ports beside their flops
  set report {}
  dict for {chain insts} $new_chains {
    set scan_in [scan_port_bit $::env(SCAN_IN) $chain]
    set scan_out [scan_port_bit $::env(SCAN_OUT) $chain]
    set net [port_net $scan_in]
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    [[block] findBTerm $scan_out] connect $net
    foreach name [list $scan_in $scan_out] inst [list [lindex $insts 0] [lindex $insts end]] {
      lassign [port_edge [[block] findBTerm $name]] edge
      move_scan_port $name [lindex [edge_place $inst $edge] 0]
    }
    set leaves [llength [lsort -unique [lmap inst $insts {dict get $leaf_of $inst}]]]
    lappend report [list $chain [dict get $port_of $chain] [llength $insts] $leaves [leaf_changes $insts $leaf_of] \
      [[lindex $insts end] getName]]
  }

  # Old nets that now drive nothing
  set nets_before [llength [[block] getNets]]
  set removed 0
  foreach name [dict keys $old_nets] {
    incr removed [prune_scan_net $name]
  }
  set nets_removed [expr {$nets_before - [llength [[block] getNets]]}]
  foreach name [dict keys $old_nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      fail "old scan net $name is left driving nothing"
    }
  }
  foreach name [dict keys $held] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }

  foreach line [lsort -integer -index 0 $report] {
    lassign $line chain port length leaves changes last
    puts [format "scan chain %d restitched: %s, %d flops on %d leaves, %d changes of leaf, ends at %s" \
      $chain $port $length $leaves $changes $last]
  }
  puts "old scan links: $nets_removed of [dict size $old_nets] nets removed, $removed buffers with them"
}
