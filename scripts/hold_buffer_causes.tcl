# Hold buffers of a layout database, the ends they serve and their hold slack

source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/hold_causes.tcl

set ::database $::env(HOLD_CAUSES_DB)
if {![file exists $::database]} {
  fail "no database $::database"
}
set spef [setting HOLD_CAUSES_SPEF]
if {$spef ne "" && ![file exists $spef]} {
  fail "no parasitics $spef"
}
read_db $::database
set block [ord::get_db_block]

# The repairs name their buffers hold<n>, and the ECO's split of a held end
# eco_hold<n>
proc is_hold_buffer {inst} {
  return [regexp {^(eco_)?hold(_?\d+)?$} [$inst getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Hold buffers present
set names [open $::env(HOLD_CAUSES_NAMES) w]
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    puts $names "[$inst getName]\t[[$inst getMaster] getName]"
    lappend buffers $inst
  }
}
close $names
puts "hold buffers in $::database: [llength $buffers]"

# Ends of every buffer, found through its chain of hold buffers. Other
# combinational cells are passed through as well, and the end is then
# marked as reached through logic. A flop, latch, clock gate, SRAM or plane
# pin, or a top port, ends the search.
proc trace_buffers {buffers file} {
  set trace [open $file w]
  foreach buffer $buffers {
    set front {}
    foreach net [output_nets $buffer] {
      lappend front [list $net chain]
    }
    set seen [dict create]
    set found 0
    for {set depth 1} {$depth <= 200 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach item $front {
        lassign $item net route
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            puts $trace [join [list [$buffer getName] port [$bterm getName] $depth output_port $route] "\t"]
            incr found
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set sink [$iterm getInst]
          set master [$sink getMaster]
          set pin [[$iterm getMTerm] getName]
          if {[$master isBlock]} {
            set kind [expr {[string match fakeram_* [$master getName]] ? "sram" : "macro"}]
          } elseif {[$master isSequential]} {
            set kind [expr {$pin eq "SI" ? "scan_input" : "register"}]
          } else {
            set via [expr {[is_hold_buffer $sink] ? $route : "logic"}]
            foreach out [output_nets $sink] {
              lappend next [list $out $via]
            }
            continue
          }
          puts $trace [join [list [$buffer getName] pin [$sink getName]/$pin $depth $kind $route] "\t"]
          incr found
        }
      }
      set front $next
    }
    if {$found == 0} {
      fail "hold buffer [$buffer getName] reaches no end"
    }
  }
  close $trace
}

if {[setting HOLD_CAUSES_TRACE] ne ""} {
  trace_buffers $buffers $::env(HOLD_CAUSES_TRACE)
}

# Scenes and parasitics as the repairing stage had them: its fast scene's
# libraries, and its global route or extraction
set ends_file [setting HOLD_CAUSES_ENDS]
set path_from [setting HOLD_CAUSES_PATH_FROM]
set path_to [setting HOLD_CAUSES_PATH_TO]
if {$ends_file eq "" && ($path_from eq "" || $path_to eq "")} {
  exit
}
if {$ends_file ne "" && ![file exists $ends_file]} {
  fail "no list of ends $ends_file"
}
define_scenes [setting HOLD_CAUSES_FAST_MACROS]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The replay of the global route stage routes the tree's database afresh, as
# the stage did: read back from its saved database, the routes gave the
# repairs ahead of hold repair another start (927 slew buffers against the
# stage's 1,162, and 25 ends short of setup against 490; Runs, Hold buffer
# causes)
if {[setting HOLD_CAUSES_GLOBAL_ROUTE 0]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GROUTE_ADJUSTMENT)
  global_route
}
if {$spef eq ""} {
  estimate_parasitics -global_routing
} else {
  read_spef $spef
}

# Hold buffers on the worst setup path at SS between two named pins
if {$path_from ne "" && $path_to ne ""} {
  set from [get_ports -quiet $path_from]
  if {[llength $from] == 0} {
    set from [get_pins -quiet $path_from]
  }
  set to [get_pins -quiet $path_to]
  if {[llength $from] == 0 || [llength $to] == 0} {
    fail "path ends $path_from and $path_to not found"
  }
  set path [lindex [find_timing_paths -path_delay max -from $from -to $to -scenes func_slow \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    fail "no setup path from $path_from to $path_to"
  }
  set on_path [open $::env(HOLD_CAUSES_PATH) w]
  puts $on_path "slack\t[format %.2f [get_property $path slack]]"
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^((eco_)?hold(_?\d+)?)/A$} $name -> buffer]} {
      puts $on_path "buffer\t$buffer"
    }
  }
  close $on_path
}
if {$ends_file eq ""} {
  exit
}

# The timer gives the SRAMs' cells no is_macro property, so the tree stage's
# classifier counts their paths among the register paths: here the cell
# name decides
proc path_class {path} {
  set cause [hold_cause $path]
  if {$cause in {crossing port plane_boundary}} {
    return $cause
  }
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set inst [pin_instance $pin]
    if {$inst ne "" && [string match fakeram_* [get_property [get_cells $inst] ref_name]]} {
      return sram
    }
  }
  return $cause
}

# Hold slack of the listed ends in every scene
proc time_ends {ends file} {
  set slacks [open $file w]
  foreach line $ends {
    lassign [split $line "\t"] kind name
    if {$kind eq "port"} {
      set end [get_ports -quiet $name]
    } else {
      set end [get_pins -quiet $name]
    }
    if {[llength $end] != 1} {
      fail "end $name not found in $::database"
    }
    foreach scene {func_slow func_fast shift_slow shift_fast} {
      set path [lindex [find_timing_paths -path_delay min -to $end -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq "" || [get_property $path slack] eq ""} {
        puts $slacks "$name\t$scene\tunconstrained\t-\t-\t-\t-"
        continue
      }
      set start [get_property $path startpoint]
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      puts $slacks [join [list $name $scene [format %.2f [get_property $path slack]] \
        [get_full_name $start] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] [path_class $path]] "\t"]
    }
  }
  close $slacks
  puts "ends timed: [llength $ends]"
}

set channel [open $ends_file]
set ends [split [string trim [read $channel]] "\n"]
close $channel
time_ends $ends $::env(HOLD_CAUSES_SLACKS)

# The stage's repairs replayed: those ahead of its hold repair, then the
# ends timed again, then the hold repair itself, whose new buffers are
# traced as above. They run at this session's thread count, so they need
# not match the stage's run exactly.
set replay [setting HOLD_CAUSES_REPLAY]
if {$replay eq ""} {
  exit
}
if {$replay eq "groute"} {
  set margin $::env(GROUTE_HOLD_MARGIN)
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -skip_last_gasp
} elseif {$replay eq "eco"} {
  set margin $::env(ECO_HOLD_MARGIN)
  remove_fillers
  global_route -start_incremental
  repair_design_with_scan_enable -slew_margin 0
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
} else {
  fail "unknown replay $replay"
}
time_ends $ends $::env(HOLD_CAUSES_REPLAYED)

# Every end under the margin in any scene, as the hold repair starts
set under [open $::env(HOLD_CAUSES_REPLAY_UNDER) w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                  -group_path_count 200000 -endpoint_path_count 1] {
    puts $under [join [list [get_full_name [get_property $path endpoint]] $scene \
      [format %.2f [get_property $path slack]]] "\t"]
  }
}
close $under

set present [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    dict set present [$inst getName] 1
  }
}
repair_timing -hold -hold_margin $margin
set added {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst] && ![dict exists $present [$inst getName]]} {
    lappend added $inst
  }
}
puts "hold buffers added by the replayed repair: [llength $added]"
trace_buffers $added $::env(HOLD_CAUSES_REPLAY_TRACE)
