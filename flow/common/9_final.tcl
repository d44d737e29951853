# The routed level as the final database, and as DEF under the name that
# sign-off reads

source $::env(FLOW_COMMON)/init.tcl
read_db [build_file 8_eco.odb]
write_def [build_file final.def]
save_stage 9_final
