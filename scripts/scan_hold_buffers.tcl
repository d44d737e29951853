# Hold buffers of a layout database by the pin that they serve
# (SHIFT_HOLD_DATABASE in, SHIFT_HOLD_REPORT out)

source $::env(FLOW_COMMON)/init.tcl
read_db $::env(SHIFT_HOLD_DATABASE)
set block [ord::get_db_block]

# The repair names its buffers hold<n>. A chain of them is followed to the
# first pin that is not another hold buffer's; a buffer that serves several
# pins counts for the first one found.
proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc served_pin {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 100 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_hold_buffer [$iterm getInst]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          return $iterm
        }
      }
    }
    set nets $next
  }
  return ""
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set iterm [served_pin $inst]
  if {$iterm eq ""} {
    fail "hold buffer [$inst getName] serves no pin"
  }
  if {$iterm eq "port"} {
    set kind "output port"
  } else {
    set pin [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    set name [string map {\\ {}} [$load getName]]
    if {$pin eq "SI"} {
      set kind "scan input"
    } elseif {[is_macro $load]} {
      set kind "macro pin"
    } elseif {[[$load getMaster] isSequential] && [string match u_feedthrough.* $name]} {
      set kind "feedthrough flop $pin"
    } elseif {[[$load getMaster] isSequential]} {
      set kind "other flop $pin"
    } else {
      set kind "logic input"
    }
  }
  dict incr counts $kind
}

set lines [list "hold buffers in $::env(SHIFT_HOLD_DATABASE): $total"]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  lappend lines [format "  %-24s %6d" $kind $count]
}
foreach line $lines {
  puts $line
}
set out [open $::env(SHIFT_HOLD_REPORT) w]
puts $out [join $lines "\n"]
close $out
