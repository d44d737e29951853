# Libraries and stage helpers shared by every stage script

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

proc build_file {name} {
  return [file join $::env(BUILD_DIR) $name]
}

# A stage starts from the netlist or from the previous stage's database
proc load_stage {name} {
  if {[string match *.v $name]} {
    read_verilog [build_file $name]
    link_design $::env(TOP)
  } else {
    read_db [build_file $name.odb]
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# The database is written under a temporary name first, so that a stage
# that stops half way never leaves a database that make would take as done
proc save_stage {name} {
  set file [build_file $name.odb]
  write_db $file.part
  file rename -force $file.part $file
}

proc fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Standard cells and macros by their LEF class
proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc is_physical_only {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE_WELLTAP $type] || [string match ENDCAP* $type]
                || [string match CORE_SPACER $type] || [string match CORE_ANTENNACELL $type]}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  fail "site $name not found"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Global-route capacity by layer (GROUTE_ADJUSTMENT, layer:share items), the
# same model at placement and after the tree
proc set_groute_adjustments {} {
  foreach item $::env(GROUTE_ADJUSTMENT) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
  }
}
