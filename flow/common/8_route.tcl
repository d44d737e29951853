# Detailed route, fill, extraction and timing in every scene

source $::env(FLOW_COMMON)/corners.tcl
load_routed_stage 7_groute

# The guides come from a fresh global route, because the database keeps no guides
global_route -congestion_report_file [build_file reports/8_congestion.rpt]

set drc_report [build_file reports/8_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
save_stage 8_1_route

# Violations of a report, and the nets that they name
proc report_violations {report} {
  set count 0
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $channel
  return [list $count [dict keys $nets]]
}

# Where the router stops with violations left, in the most crowded gcells,
# the nets that they name are routed again from fresh guides
lassign [report_violations $drc_report] violations nets
for {set pass 1} {$violations > 0 && $pass <= $::env(ROUTE_CLEAN_PASSES)} {incr pass} {
  puts "route pass $pass: $violations violations on [llength $nets] nets routed again"
  global_route -start_incremental
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  lassign [report_violations $drc_report] violations nets
}

filler_placement $::env(ROUTE_FILL_CELLS)
check_placement -verbose

# Violations left by the router, counted afresh on the filled layout
detailed_route -check_only -output_drc $drc_report
set violations [lindex [report_violations $drc_report] 0]
puts "route_drc_violations=$violations"
if {$violations > 0} {
  save_stage 8_route
  fail "$violations routing violations left, listed in $drc_report"
}

time_extracted_wires 8_route
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast
report_clock_skew -scenes func_slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes func_slow -group_path_count 5 -digits 1 > [build_file reports/8_setup_paths.rpt]
report_checks -path_delay min -scenes func_fast -group_path_count 5 -digits 1 > [build_file reports/8_hold_paths.rpt]
write_summary 8_route

save_stage 8_route
