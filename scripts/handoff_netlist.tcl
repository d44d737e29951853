# Netlist of the routed level with supply pins and every instance

source $::env(FLOW_COMMON)/init.tcl

set out $::env(HANDOFF_NETLIST)
read_db $::env(HANDOFF_FROM)
write_verilog -include_pwr_gnd $out.part
file rename -force $out.part $out
