# Netlist and estimated parasitics of a placed top, for flat timing before its route

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DATABASE)
write_verilog $::env(FLAT_ESTIMATE_DIR)/cresset.v

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_DIR)/cresset.spef
