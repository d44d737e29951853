# Hold cells of a layout database, the ends they serve and their hold slack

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

# Port delay cells (port_buffer<n> of a delay cell) stand in front of ports
# with a short hold budget, placed by the tree stage rather than a repair
proc is_port_delay_cell {inst} {
  return [expr {[string match port_buffer* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]}]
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
  if {[is_hold_buffer $inst] || [is_port_delay_cell $inst]} {
    puts $names "[$inst getName]\t[[$inst getMaster] getName]"
    lappend buffers $inst
  }
}
close $names
puts "hold cells in $::database: [llength $buffers]"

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
# libraries, its early derate of the planes, and its global route or
# extraction, with both modes' constraints read again on those wires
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
set_clock_wire_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
derate_block_outputs [setting HOLD_CAUSES_DERATE]

# The replay of the global route stage routes the tree's database afresh, as
# the stage did: read back from its saved database, the routes gave the
# repairs ahead of hold repair another start (927 slew buffers against the
# stage's 1,162, and 25 ends short of setup against 490; Runs, Hold buffer
# causes)
if {[setting HOLD_CAUSES_GLOBAL_ROUTE 0]} {
  set_groute_adjustments
  global_route
}
if {$spef eq ""} {
  estimate_parasitics -global_routing
} else {
  read_spef $spef
}
read_constraints_again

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
    if {[regexp {^((eco_)?hold(_?\d+)?|port_buffer\d*)/A$} $name -> buffer]} {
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

proc hold_cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer $inst]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}
set before_repairs [hold_cell_names]
if {$replay eq "groute"} {
  set margin $::env(GROUTE_HOLD_MARGIN)
  set hold_cells [setting GROUTE_HOLD_CELLS]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -skip_last_gasp
} elseif {$replay eq "eco"} {
  set margin $::env(ECO_HOLD_MARGIN)
  set hold_cells [setting ECO_HOLD_CELLS]
  remove_fillers
  global_route -start_incremental
  repair_design_with_scan_enable -slew_margin 0
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
} else {
  fail "unknown replay $replay"
}
time_ends $ends $::env(HOLD_CAUSES_REPLAYED)

# Setup repair mends hold itself where the clock tree has skew on purpose,
# so its cells are listed apart from the hold repair's
set present [hold_cell_names]
set from_setup [open $::env(HOLD_CAUSES_REPLAY_SETUP) w]
dict for {name master} $present {
  if {![dict exists $before_repairs $name]} {
    puts $from_setup "$name\t$master"
  }
}
close $from_setup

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

# The ECO's split of held ends under the margin, as in its stage script,
# which cannot be sourced without running the stage
proc split_held_hold_ends {margin} {
  set split 0
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input" || [llength [get_cells -quiet -of_objects $pin]] == 0} {
        continue
      }
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        $net setDoNotTouch 1
        incr split
      }
    }
  }
  puts "ends split off held nets: $split"
  return $split
}

if {$hold_cells ne ""} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
if {$replay eq "eco" && [split_held_hold_ends $margin] > 0} {
  repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
}
if {$hold_cells ne ""} {
  set_dont_use [get_lib_cells $hold_cells]
}
set added {}
set delay_cells 0
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst] && ![dict exists $present [$inst getName]]} {
    lappend added $inst
    if {[string match HB* [[$inst getMaster] getName]]} {
      incr delay_cells
    }
  }
}
puts "hold cells added by the replayed repair: [llength $added], of which delay cells $delay_cells"
trace_buffers $added $::env(HOLD_CAUSES_REPLAY_TRACE)
