# Verdict of the flat timing sessions: report.txt from each session's results
# Arguments: report file, sessions (mode:corner:checks), folder of the
# sessions, design, netlists

lassign $argv report sessions folder design netlists
set measured "$design on [join $netlists { and }]"

set faults {}
set rows {}
set summaries {}
set details {}
foreach session $sessions {
  lassign [split $session :] mode corner checks
  set file [file join $folder ${mode}_$corner.txt]
  if {![file exists $file]} {
    lappend faults "$mode $corner did not run"
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  append details "\n==== $mode $corner\n$text"

  set line [lsearch -inline -regexp [split $text "\n"] {^RESULT }]
  if {$line eq ""} {
    lappend faults "$mode $corner has no result line"
    continue
  }
  set values {}
  foreach word [lrange $line 1 end] {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
      lappend faults "$mode $corner: unparsed word '$word'"
      continue
    }
    dict set values $key $value
  }

  # Every figure must be there and be a number
  set wanted {unannotated unconstrained plane_references}
  foreach check [split $checks ,] {
    lappend wanted ${check}_wns ${check}_tns
  }
  set figures {}
  foreach key $wanted {
    if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
      lappend faults "$mode $corner: no number for $key"
      dict set figures $key -
      continue
    }
    dict set figures $key [dict get $values $key]
  }

  foreach check [split $checks ,] {
    set worst [dict get $figures ${check}_wns]
    if {$worst ne "-" && $worst < 0} {
      lappend faults "$mode $corner $check WNS $worst ps, TNS [dict get $figures ${check}_tns] ps"
    }
  }
  foreach key {unconstrained unannotated plane_references} {
    set count [dict get $figures $key]
    if {$count ne "-" && $count > 0} {
      lappend faults "$mode $corner $count $key"
    }
  }
  set summary "$mode $corner"
  foreach check [split $checks ,] {
    append summary " $check [dict get $figures ${check}_wns]"
  }
  lappend summaries $summary
  set setup [expr {[dict exists $figures setup_wns] ? "[dict get $figures setup_wns] / [dict get $figures setup_tns]" : "not timed"}]
  set hold "[dict get $figures hold_wns] / [dict get $figures hold_tns]"
  lappend rows [format "%-6s %-3s %22s %22s %13s %11s" $mode $corner $setup $hold \
    [dict get $figures unconstrained] [dict get $figures unannotated]]
}

set stopped [file join $folder stopped.txt]
if {[file exists $stopped]} {
  set channel [open $stopped]
  foreach line [split [string trim [read $channel]] "\n"] {
    lappend faults $line
  }
  close $channel
}

set out [open $report w]
puts $out "Flat timing across the hierarchy (ps)"
puts $out ""
puts $out [format "%-6s %-3s %22s %22s %13s %11s" mode cor "setup WNS / TNS" "hold WNS / TNS" unconstrained unannotated]
foreach row $rows {
  puts $out $row
}
puts $out $details
if {[llength $faults]} {
  set verdict "FAIL flat: [join $faults {; }]; $measured"
} else {
  set verdict "PASS flat: slack (ps) [join $summaries {, }], no unconstrained endpoint; $measured"
}
puts $out $verdict
close $out
puts $verdict
exit [expr {[llength $faults] > 0}]
