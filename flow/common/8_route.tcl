# Detailed route, fill, extraction and timing in every scene

source $::env(FLOW_COMMON)/corners.tcl
load_routed_stage 7_groute

# The guides come from a fresh global route, because the database keeps no guides
global_route -congestion_report_file [build_file reports/8_congestion.rpt]

set drc_report [build_file reports/8_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
save_stage 8_1_route

filler_placement $::env(ROUTE_FILL_CELLS)
check_placement -verbose

# Violations left by the router, counted afresh on the filled layout
detailed_route -check_only -output_drc $drc_report
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $channel
puts "route_drc_violations=$violations"

time_extracted_wires 8_route
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast
report_clock_skew -scenes func_slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes func_slow -group_path_count 5 -digits 1 > [build_file reports/8_setup_paths.rpt]
report_checks -path_delay min -scenes func_fast -group_path_count 5 -digits 1 > [build_file reports/8_hold_paths.rpt]
write_summary 8_route

# Violations left here go to the ECO stage, whose route must end clean
save_stage 8_route
