# Worst slack into and out of each SRAM of the routed top, one corner a
# session, and the table of both sessions (SRAM_SLACK_TABLE set, in tclsh)

# Table
# The typical view's flat clock to output, setup and hold (ps) and the
# SDC's derate give how far each could grow before the worst path fails.
if {[info exists ::env(SRAM_SLACK_TABLE)]} {
  lassign $::env(SRAM_SLACK_TABLE) setup_file hold_file
  lassign $::env(SRAM_SLACK_VIEW) clock_to_output setup_time hold_time
  set derate $::env(SRAM_SLACK_DERATE)
  foreach {check file} [list setup $setup_file hold $hold_file] {
    if {![file isfile $file]} {
      puts "FAIL sram-slack: no $check session output $file"
      exit 1
    }
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[string match "FAULT *" $line]} {
        puts "FAIL sram-slack: $line"
        exit 1
      }
      if {[lindex $line 0] eq "ROW"} {
        lassign $line - name master clock into from
        dict set rows $name master $master
        dict set rows $name $check [list $clock $into $from]
      } elseif {[lindex $line 0] eq "corner"} {
        dict set heads $check $line
      }
    }
    close $channel
  }
  if {![info exists rows]} {
    puts "FAIL sram-slack: no SRAM rows in $setup_file and $hold_file"
    exit 1
  }
  puts [format "%-20s %-16s %10s %10s %10s %10s %10s" SRAM view "clock SS" "setup in" "setup out" "hold in" "hold out"]
  set worst {}
  dict for {name row} $rows {
    if {![dict exists $row setup] || ![dict exists $row hold]} {
      puts "FAIL sram-slack: $name measured at one corner only"
      exit 1
    }
    lassign [dict get $row setup] clock setup_in setup_out
    lassign [dict get $row hold] - hold_in hold_out
    puts [format "%-20s %-16s %10.1f %10.1f %10.1f %10.1f %10.1f" $name [dict get $row master] \
      $clock $setup_in $setup_out $hold_in $hold_out]
    foreach column {setup_in setup_out hold_in hold_out} {
      set value [set $column]
      if {![dict exists $worst $column] || $value < [lindex [dict get $worst $column] 0]} {
        dict set worst $column [list $value $name]
      }
    }
  }
  puts "(ps; clock SS is the SRAM's clock arrival against the core registers' mean)"
  dict for {check head} $heads {
    puts "$check: $head"
  }

  # Room before the worst path fails, against the typical view
  set late [expr {1 + $derate / 100.0}]
  set early [expr {1 - $derate / 100.0}]
  lassign [dict get $worst setup_out] slack name
  puts [format "clock to output may rise from %.1f to %.1f ps (+%.0f%% on %.0f), worst %s" \
    [expr {$clock_to_output * $late}] [expr {$clock_to_output * $late + $slack}] \
    [expr {100.0 * ($clock_to_output * $late + $slack - $clock_to_output) / $clock_to_output}] $clock_to_output $name]
  lassign [dict get $worst hold_out] slack name
  puts [format "clock to output may fall from %.1f to %.1f ps (-%.0f%% on %.0f), worst %s" \
    [expr {$clock_to_output * $early}] [expr {$clock_to_output * $early - $slack}] \
    [expr {100.0 * ($clock_to_output - $clock_to_output * $early + $slack) / $clock_to_output}] $clock_to_output $name]
  lassign [dict get $worst setup_in] slack name
  puts [format "setup may rise from %.1f to %.1f ps (+%.0f%% on %.0f), worst %s" \
    [expr {$setup_time * $late}] [expr {$setup_time * $late + $slack}] \
    [expr {100.0 * ($setup_time * $late + $slack - $setup_time) / $setup_time}] $setup_time $name]
  lassign [dict get $worst hold_in] slack name
  puts [format "hold may rise from %.1f to %.1f ps (+%.0f%% on %.0f), worst %s" \
    [expr {$hold_time * $late}] [expr {$hold_time * $late + $slack}] \
    [expr {100.0 * ($hold_time * $late + $slack - $hold_time) / $hold_time}] $hold_time $name]
  exit 0
}

# Session
set corner $::env(SRAM_SLACK_CORNER)
set out [open $::env(SRAM_SLACK_OUT) w]

proc fault {text} {
  puts $::out "FAULT $::corner: $text"
  puts "SRAM-SLACK-FAULT: $text"
  close $::out
  exit 1
}

foreach file [concat $::env(SRAM_SLACK_LIBS) $::env(SRAM_SLACK_DB) $::env(SRAM_SLACK_SPEF) $::env(SRAM_SLACK_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fault "missing input $file"
  }
}

# Layout, parasitics and constraints
foreach lib $::env(SRAM_SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SRAM_SLACK_DB)
read_spef $::env(SRAM_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SLACK_SDC)

# Every net with a load must have parasitics. Unloaded outputs need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fault "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    fault "no parasitics for the net driven by $name"
  }
}
if {[regexp {Found ([0-9]+) partially unannotated} $annotation -> partial] && $partial > 0} {
  fault "$partial drivers partially annotated"
}

# Every listed SRAM must be in the layout, and no other
set masters $::env(SRAM_SLACK_MASTERS)
set listed $::env(SRAM_SLACK_INSTANCES)
foreach name $listed {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    fault "SRAM $name not found in $::env(SRAM_SLACK_DB)"
  }
  if {[get_property $cell ref_name] ni $masters} {
    fault "$name is a [get_property $cell ref_name], not one of $masters"
  }
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $masters && [get_full_name $cell] ni $listed} {
    fault "SRAM [get_full_name $cell] ($master) is not listed"
  }
}

# Worst path of one kind, as slack and the far end of the path
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

set kind [dict get {setup max hold min} $::env(SRAM_SLACK_CHECK)]
set reference [mean_clock_arrival core]
puts $out "corner $corner, $::env(SRAM_SLACK_CHECK), core registers' mean clock arrival [format %.1f $reference] ps"
puts $out "database $::env(SRAM_SLACK_DB)"
puts $out "parasitics $::env(SRAM_SLACK_SPEF)"

foreach name $listed {
  set clock_pin [get_pins $name/clk]
  set arrival [get_property $clock_pin [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  set inputs [get_pins $name/* -filter "direction == input"]
  set data_inputs {}
  foreach pin $inputs {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend data_inputs $pin
    }
  }
  set outputs [get_pins $name/* -filter "direction == output"]

  set into [worst $kind -to $data_inputs]
  set from [worst $kind -through $outputs]
  if {$into eq "" || $from eq ""} {
    fault "$name: no timed $::env(SRAM_SLACK_CHECK) path [expr {$into eq "" ? "into" : "out of"}] it"
  }
  puts $out [format "ROW %s %s %.1f %.1f %.1f %s %s" $name [get_property [get_cells $name] ref_name] \
    [expr {$arrival - $reference}] [lindex $into 0] [lindex $from 0] [lindex $into 1] [lindex $from 2]]
}
close $out
