# Netlist of the final layout, without taps, fill and decap

source $::env(FLOW_COMMON)/init.tcl
read_db [build_file 9_final.odb]

foreach inst [[ord::get_db_block] getInsts] {
  if {[is_physical_only $inst]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog [build_file final.v.part]
file rename -force [build_file final.v.part] [build_file final.v]
