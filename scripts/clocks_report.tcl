# Verdict of the clock tree sessions: report.txt from each session's figures
# Arguments: report file, folder of the sessions, sessions (level:corner),
# netlists

lassign $argv report folder sessions netlists
set measured "netlists [join $netlists { and }]"

set faults {}
set details ""
set worst {}
set met 0
set offsets {}
foreach session $sessions {
  lassign [split $session :] level corner
  set file [file join $folder ${level}_$corner.txt]
  if {![file exists $file]} {
    lappend faults "$level $corner did not run"
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  append details "\n==== $level $corner\n$text"
  if {[lsearch -regexp [split $text "\n"] "^DONE $level $corner\$"] < 0} {
    lappend faults "$level $corner stopped before its end"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^FAULT (.*)$} $line -> fault]} {
      lappend faults $fault
    }
    if {[regexp {^MET \S+ \S+: (.*) (-?[0-9.]+) ps, at most ([0-9.]+) ps$} $line -> name value limit]} {
      incr met
      set kind "[expr {[string match core* $name] ? "core" : "lane"}] [expr {[string match *skew* $name] ? "skew" : "insertion"}]"
      if {![dict exists $worst $kind] || $value > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $value $limit]
      }
    }
    if {[regexp {^OFFSET \S+ (.*)$} $line -> offset]} {
      lappend offsets $offset
    }
    if {[regexp {^AHEAD .* (-?[0-9.]+) ps$} $line -> gap]} {
      if {![dict exists $worst "lane inputs ahead"] || $gap < [dict get $worst "lane inputs ahead"]} {
        dict set worst "lane inputs ahead" $gap
      }
    }
  }
}

set stopped [file join $folder stopped.txt]
if {[file exists $stopped]} {
  set channel [open $stopped]
  foreach line [split [string trim [read $channel]] "\n"] {
    lappend faults $line
  }
  close $channel
}
if {!$met && ![llength $faults]} {
  lappend faults "no target was judged"
}

set out [open $report w]
puts $out "Clock insertion delay and skew (ps), rising edge, late arrival at each sink"
puts $out $details
if {[llength $offsets]} {
  puts $out "\nFeedthrough columns, clock arrival midway between early and late, against the core mean"
  foreach offset $offsets {
    puts $out "  $offset"
  }
}
if {[llength $faults]} {
  set verdict "FAIL clocks: [join $faults {; }]; $measured"
} else {
  set figures {}
  dict for {kind value} $worst {
    if {$kind eq "lane inputs ahead"} {
      lappend figures [format "lane inputs at least %.1f ahead" $value]
    } else {
      lappend figures [format "%s %.1f of %.0f" $kind {*}$value]
    }
  }
  set verdict "PASS clocks: $met targets met, worst (ps) [join $figures {, }]; $measured"
}
puts $out $verdict
close $out
puts $verdict
exit [expr {[llength $faults] > 0}]
