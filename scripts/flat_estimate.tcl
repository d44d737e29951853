# Netlist and parasitics of a top that the sign-off has not yet run on: from
# the routed metal once there is some, else estimated from the placement

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DATABASE)
write_verilog $::env(FLAT_ESTIMATE_DIR)/cresset.v

set spef $::env(FLAT_ESTIMATE_DIR)/cresset.spef
if {$::env(FLAT_ESTIMATE_FROM) eq "routes"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(FLAT_EXTRACT_OPTIONS)
  write_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
