# Views of a hardened block for the level above, one corner a session

source $::env(FLOW_COMMON)/init.tcl

# The model writer counts a port's driving cell into every arc, which the
# level above would count again, so the constraints are read without drivers
set ::env(SDC_NO_DRIVERS) 1

set corner $::env(VIEW_CORNER)
set views [build_file views]
file mkdir $views

read_db $::env(VIEWS_FROM)
# From a routed database the clocks are propagated through the tree and the
# wires are extracted; from a placed one the clocks are ideal and the wires
# estimated
set routed [expr {[setting VIEWS_ROUTED 0] == 1}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [build_file views/$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# The abstract is the same at every corner and is written with the slow one
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef.part
  file rename -force $views/$::env(TOP).lef.part $views/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib.part
file rename -force $views/$::env(TOP)_$corner.lib.part $views/$::env(TOP)_$corner.lib
