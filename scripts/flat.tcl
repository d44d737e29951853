# Flat timing of one mode and corner across the hierarchy

source [file join [file dirname [info script]] flat_session.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sides $::env(FLAT_SIDES)
set out [open $::env(FLAT_OUT) w]
puts $out "Flat timing of $::env(FLAT_DESIGN), mode $mode, corner $corner"
puts $out "netlists: $::env(FLAT_NETLISTS)"
puts $out "parasitics: $::env(FLAT_SPEFS)"
puts $out "constraints: $::env(FLAT_SDC)"
puts $out "instances: [llength [get_cells -hier *]]"
puts $out ""

# Parasitics and constraints
set missing [unannotated_nets]
puts $out "loaded nets without parasitics: [llength $missing]"
foreach name [lrange $missing 0 9] {
  puts $out "  $name"
}
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set lines [lsearch -all -inline -not [split [string trim $unconstrained] "\n"] ""]
if {![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $unconstrained -> count]} {
  set count [llength $lines]
}
puts $out "unconstrained endpoints: $count"
foreach line [lrange $lines 0 19] {
  puts $out "  $line"
}
set references [plane_references $planes]
puts $out "port references inside a plane: [llength $references]"
foreach name [lrange $references 0 9] {
  puts $out "  $name"
}

# Slack and worst paths
set result "RESULT mode=$mode corner=$corner unannotated=[llength $missing] unconstrained=$count plane_references=[llength $references]"
foreach side $sides {
  set kind [dict get {setup max hold min} $side]
  with_output_to_variable text [list report_worst_slack -$kind -digits 2]
  if {![regexp "worst slack $kind (\\S+)" $text -> worst]} {
    set worst unparsed
  }
  with_output_to_variable text [list report_tns -$kind -digits 2]
  if {![regexp "tns $kind (\\S+)" $text -> total]} {
    set total unparsed
  }
  append result " ${side}_wns=$worst ${side}_tns=$total"
  puts $out ""
  puts $out "$side: worst slack $worst ps, total negative slack $total ps"
  with_output_to_variable text [list report_checks -path_delay $kind -group_path_count 10 -format end -digits 2]
  puts $out [string trim $text]
  with_output_to_variable text [list report_checks -path_delay $kind -digits 2 -fields {slew cap fanout}]
  puts $out [string trim $text]
}

puts $out ""
puts $out $result
close $out
