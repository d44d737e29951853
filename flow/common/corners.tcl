# Modes and corners for the stages from the clock tree on

# Until define_scenes, the session times the functional mode at the slow
# corner alone, as the stages before the tree do
source $::env(FLOW_COMMON)/init.tcl

# Both modes at both corners, with the clocks propagated, so that port budgets
# count from the mean clock arrival and repair sees every scene. The fast
# libraries are read only here, because a cell read twice takes its delays
# from the last library until the scenes bind them.
proc define_scenes {{fast_macros ""}} {
  if {$fast_macros eq ""} {
    set fast_macros $::env(MACRO_LIBS)
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $fast_macros] {
    if {[lsearch -exact $::env(MACRO_LIBS) $lib] < 0} {
      read_liberty $lib
    }
  }
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(CTS_SHIFT_SDC)
  set slow [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
  set fast [concat $::env(FAST_LIB_FILES) $fast_macros]
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
}

# Both modes hold scan_en at a constant, so the timer gives its tree no slew
# and repair passes it by, while sign-off's slew check measures it against
# the cells' own limit: 648 pins of the top's tree read up to 611 ps at SS.
# Where a level asks for it, the repair of slew and load runs with the
# functional mode's hold on the port lifted (the first mode read, which the
# case commands address), and the hold is put back at once. Timing repair
# does not see the tree.
proc repair_design_with_scan_enable {args} {
  if {![setting ECO_SCAN_ENABLE_SLEW 0]} {
    repair_design {*}$args
    return
  }
  set port [get_ports $::env(SCAN_ENABLE)]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis 0 $port
}

proc load_routed_stage {name {fast_macros ""}} {
  read_db [build_file $name.odb]
  define_scenes $fast_macros
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Worst slack of one scene over every path group; min for hold and removal,
# max for setup and recovery
proc scene_slack {scene kind} {
  set file [build_file reports/slack_${scene}_$kind.txt]
  report_checks -path_delay $kind -scenes $scene -format slack_only > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} [string trim $line] -> group slack] && $group ne "Group"} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    fail "no $kind slack found in scene $scene"
  }
  return $worst
}

# Figures of a stage for its run record: slack in every scene, cell area and
# utilization of the core
proc write_summary {name} {
  set area [expr {[rsz::design_area] * 1e12}]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set summary [format "wns_slow_ps=%.1f tns_slow_ps=%.0f hold_slow_ps=%.1f wns_fast_ps=%.1f hold_fast_ps=%.1f shift_hold_slow_ps=%.1f shift_hold_fast_ps=%.1f cell_area_um2=%.1f utilization_pct=%.1f" \
    [scene_slack func_slow max] [total_negative_slack -max] [scene_slack func_slow min] \
    [scene_slack func_fast max] [scene_slack func_fast min] \
    [scene_slack shift_slow min] [scene_slack shift_fast min] $area [expr {100.0 * $area / $core_area}]]
  puts $summary
  set out [open [build_file reports/${name}_summary.txt] w]
  puts $out $summary
  close $out
}

# Extracted wires for timing: the timer sees an extraction only once it is
# written out and read back
proc time_extracted_wires {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [build_file $name.spef]
  write_spef $spef
  read_spef $spef
}
