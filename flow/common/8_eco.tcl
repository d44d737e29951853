# Last repairs on the routed database: slew, setup and hold on extracted
# wires in every scene, the changed nets routed again, fill put back. The
# repairs of a round place new cells whose routed wires are known only after
# the round's route, so rounds run, each on the extraction of the last one's
# route, until no pin is over its slew limit or ECO_ROUNDS have run. From
# the second round on, the few pins left are on wires routed longer than the
# global route's: their drivers step up a size (upsize_slew_drivers), and
# the repair, which keeps ECO_LATE_SLEW_MARGIN percent in hand, runs only
# where no driver could.

source $::env(FLOW_COMMON)/corners.tcl
load_routed_stage 8_route [setting FAST_MACRO_LIBS]
derate_block_outputs [setting ECO_BLOCK_EARLY_DERATE]
time_extracted_wires 8_eco_before
write_summary 8_eco_before

# Hold repair leaves the ends whose nets it may not change, such as a scan
# input on a held feedthrough wire. Each such end under the margin gets a
# buffer of its own in front, on a net that the next repair may grow.
proc split_held_hold_ends {} {
  set split 0
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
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

# Pins over their slew limit, or within ECO_SLEW_CHECK_MARGIN percent of
# it, in any scene: the worst ECO_SLEW_CHECK_COUNT pins are reported and
# those closer than the margin are kept in the report, which the next
# round's upsizing reads. Sign-off's extraction read a pin 0.5 ps over
# that this stage's read as met.
proc count_slew_violations {} {
  set file [build_file reports/8_eco_slew.rpt]
  set all [build_file reports/8_eco_slew_worst.rpt]
  report_check_types -max_slew -max_count [setting ECO_SLEW_CHECK_COUNT 1000] > $all
  set margin [setting ECO_SLEW_CHECK_MARGIN 0]
  set count 0
  set ::slew_over 0
  set kept {}
  set channel [open $all]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
      continue
    }
    if {$slack < $limit * $margin / 100.0} {
      lappend kept $line
      incr count
    }
    if {$slack < 0} {
      incr ::slew_over
    }
  }
  close $channel
  set channel [open $file w]
  puts $channel [join $kept "\n"]
  close $channel
  return $count
}

# Drivers of the pins that the last round's route left over their slew
# limit. Repair cannot mend two kinds: a repeater of a held net, and a
# buffer that drives a long wire over an SRAM, where no cell can stand in
# between. Such a driver, if a buffer, takes the next stronger size of its
# family (ECO_UPSIZE_LADDER, weakest first; the threshold voltage stays).
# A fixed one, such as a feedthrough repeater on its bit's line, keeps its
# place and stays fixed, and is upsized only where the larger cell overlaps
# no other fixed cell.
proc overlaps_fixed_cell {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isFixed]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

proc upsize_slew_drivers {} {
  set ladder [setting ECO_UPSIZE_LADDER]
  if {$ladder eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set channel [open [build_file reports/8_eco_slew.rpt]]
  set report [read $channel]
  close $channel
  set done {}
  foreach line [split $report "\n"] {
    if {![regexp {\((VIOLATED|MET)\)} $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] == 0} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[lsearch -exact $done $inst] >= 0} {
      continue
    }
    if {![regexp {^([A-Z0-9a-z]+)(_ASAP7_.*)$} [[$inst getMaster] getName] -> base flavour]} {
      continue
    }
    set step [lsearch -exact $ladder $base]
    set next [lindex $ladder [expr {$step + 1}]]
    if {$step < 0 || $next eq "" || [regsub {x.*} $next ""] ne [regsub {x.*} $base ""]} {
      continue
    }
    set stronger [[ord::get_db] findMaster $next$flavour]
    if {$stronger eq "NULL"} {
      continue
    }
    set weaker [$inst getMaster]
    $inst swapMaster $stronger
    if {[$inst isFixed] && [overlaps_fixed_cell $inst]} {
      $inst swapMaster $weaker
      puts "not upsized [$inst getName]: a larger [$weaker getName] would overlap a fixed cell"
      continue
    }
    puts "upsized [$inst getName]: [$weaker getName] to [$stronger getName]"
    lappend done $inst
  }
  return [llength $done]
}

# Nets that a hardened block drives, with a pin over its limit. Neither a
# stronger driver nor a buffer mends them: in one trial each round's repair
# put a new buffer beside the last one, 14 um from a plane's pin, and 26 of
# them cost 430 ps, while the wire from the pin, which the router had laid
# 25 um deep over the plane, stayed as it was. From the second round on,
# such a net's wire is taken up instead, so that the round's route lays it
# again, and the round's repairs leave the net alone.
proc take_up_block_nets {} {
  set block [ord::get_db_block]
  set channel [open [build_file reports/8_eco_slew.rpt]]
  set report [read $channel]
  close $channel
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {\((VIOLATED|MET)\)} $line]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
    if {[llength $net] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net ne "NULL" && [lsearch -exact $nets $db_net] < 0} {
        lappend nets $db_net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setDoNotTouch 1
    puts "taken up: [$net getName]"
  }
  return $nets
}

# Violations left by the router, counted afresh on the filled layout
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
  set violations 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $channel
  return $violations
}

set drc_report [build_file reports/8_eco_drc.rpt]
set rounds [setting ECO_ROUNDS 1]
for {set round 1} {$round <= $rounds} {incr round} {
  puts "ECO round $round of $rounds"
  remove_fillers
  global_route -start_incremental

  # Slew and capacitance on the extracted wires. The nets that the flow
  # holds, such as the feedthrough's, stay as they are: let go here, their
  # 200 new buffers left 94 shorts and spacing faults that the router did
  # not clear.
  # From the second round on, the pins left over are mended by a stronger
  # driver where that is a buffer. A new repair would buffer the same long
  # wires again with weak cells (each round left one new buffer over its
  # limit on the same wire over an SRAM), so it runs only where no driver
  # could be upsized.
  set upsized 0
  set taken_up {}
  if {$round > 1} {
    set taken_up [take_up_block_nets]
    set upsized [upsize_slew_drivers]
    puts "drivers upsized: $upsized"
  }
  if {$upsized == 0} {
    repair_design_with_scan_enable -slew_margin [expr {$round == 1 ? 0 : [setting ECO_LATE_SLEW_MARGIN 0]}]
  }

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
  set hold_cells [setting ECO_HOLD_CELLS]
  if {$hold_cells ne ""} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[hold_repair_options]
  if {[split_held_hold_ends] > 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[hold_repair_options]
  }
  if {$hold_cells ne ""} {
    set_dont_use [get_lib_cells $hold_cells]
  }
  foreach net $taken_up {
    $net setDoNotTouch 0
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

  filler_placement $::env(ROUTE_FILL_CELLS)
  check_placement -verbose
  set violations [count_route_violations $drc_report]
  puts "eco_drc_violations=$violations"

  time_extracted_wires 8_eco
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set slew_violations [count_slew_violations]
  puts "eco_round=$round slew_violations=$slew_violations"
  write_summary 8_eco_round$round
  if {$violations > 0 || $slew_violations == 0} {
    break
  }
}

report_checks -path_delay max -scenes func_slow -group_path_count 5 -digits 1 > [build_file reports/8_eco_setup_paths.rpt]
report_checks -path_delay min -scenes func_fast -group_path_count 5 -digits 1 > [build_file reports/8_eco_hold_paths.rpt]
write_summary 8_eco

save_stage 8_eco
if {$violations > 0} {
  fail "$violations routing violations left, listed in $drc_report"
}
# A pin that the rounds left within ECO_SLEW_CHECK_MARGIN of its limit fails
# the stage, since sign-off's extraction may read it over: in one trial the
# stage read 226.3 ps at a pin where sign-off read 231 ps against 228
if {$slew_violations > 0} {
  fail "$slew_violations pins over or within [setting ECO_SLEW_CHECK_MARGIN 0]% of their slew limit ($::slew_over over it), listed in [build_file reports/8_eco_slew.rpt]"
}
