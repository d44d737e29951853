# Global route, repair on its wires in every scene, and the route again

source $::env(FLOW_COMMON)/corners.tcl
load_routed_stage 6_cts [setting FAST_MACRO_LIBS]
derate_block_outputs [setting GROUTE_BLOCK_EARLY_DERATE]

set_groute_adjustments
global_route -congestion_report_file [build_file reports/7_congestion.rpt] -verbose
save_stage 7_1_groute

estimate_parasitics -global_routing
read_constraints_again
source $::env(FLOW_COMMON)/hold_causes.tcl
report_hold_causes 7_groute $::env(GROUTE_HOLD_MARGIN)
global_route -start_incremental
repair_design
# Setup repair leaves the tree as built: its late changes of the tree for
# near misses cost hundreds of ps of hold at the registers around them.
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -skip_last_gasp
# Cells that serve hold alone, if any are named
set hold_cells [setting GROUTE_HOLD_CELLS]
if {$hold_cells ne ""} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN) {*}[hold_repair_options]
if {$hold_cells ne ""} {
  set_dont_use [get_lib_cells $hold_cells]
}
detailed_placement
global_route -end_incremental -congestion_report_file [build_file reports/7_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
read_constraints_again
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_summary 7_groute

save_stage 7_groute
