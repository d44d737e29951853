# Netlist of a layout database for the scan shift simulation, without taps,
# fill and decap cells (SHIFT_DATABASE in, SHIFT_NETLIST out)

read_db $::env(SHIFT_DATABASE)

foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE_WELLTAP $type] || [string match CORE_SPACER $type]
      || [string match ENDCAP* $type] || [string match CORE_ANTENNACELL $type]} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(SHIFT_NETLIST).part
file rename -force $::env(SHIFT_NETLIST).part $::env(SHIFT_NETLIST)
