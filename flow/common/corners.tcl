# Modes and corners for the stages from the clock tree on

# Until define_scenes, the session times the functional mode at the slow
# corner alone, as the stages before the tree do
source $::env(FLOW_COMMON)/init.tcl

# Options that the layout tool adds to the repair commands, if it has any
proc hold_repair_options {} {
  return {}
}
if {[setting LAYOUT_TOOL_TCL] ne ""} {
  source $::env(LAYOUT_TOOL_TCL)
}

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

# Clock wires are estimated with the mix of layers that the routed trees
# use (CTS_WIRE_RC, resistance and capacitance a micron), not the
# platform's mean clock wire
proc set_clock_wire_rc {} {
  lassign $::env(CTS_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# Both modes' constraints again, once the wires are known: the port budgets
# count from the register nearest the mean clock arrival, which the SDC
# picks when it is read (runs, Top: fifth closure pass, trial T18)
proc read_constraints_again {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(CTS_SHIFT_SDC)
}

# Hold repair reads the hardened blocks' outputs early by BLOCK_EARLY_DERATE
# (GROUTE_ or ECO_), since flat timing reads the ends behind them worse
# than the block's timing model does (constraints document, Hold margins).
# Setup is not touched: only early data arcs of the blocks are derated.
proc derate_block_outputs {derate} {
  if {$derate eq ""} {
    return
  }
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram_* [[$inst getMaster] getName]]} {
      lappend blocks [$inst getName]
    }
  }
  if {[llength $blocks] == 0} {
    return
  }
  set_timing_derate -early -data -cell_delay $derate [get_cells $blocks]
  puts "early derate $derate on [llength $blocks] blocks"
}

proc load_routed_stage {name {fast_macros ""}} {
  read_db [build_file $name.odb]
  define_scenes $fast_macros
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_clock_wire_rc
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

# Port skew of the core clock at the session's late arrivals (SS): the
# registers on the data ports' paths against the mean clock arrival that
# their budgets count from, midway between the earliest and latest register
# outside the macros and clock gates. Clocks, resets and scan ports are left
# out.
proc core_port_skew {} {
  set clock [get_clocks -quiet core]
  if {$clock eq ""} {
    return 0.0
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      dict set arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
    }
  }
  set times [dict values $arrivals]
  set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {![regexp {^(clk_|rst_|scan_)} [get_full_name $port]]} {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set ends [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]]
  set skew 0.0
  foreach cell [get_cells -quiet -of_objects $ends] {
    set name [get_full_name $cell]
    if {[dict exists $arrivals $name]} {
      set skew [expr {max($skew, abs([dict get $arrivals $name] - $mean))}]
    }
  }
  return $skew
}

# Figures of a stage for its run record: slack in every scene, cell area,
# utilization of the core and the core clock's port skew
proc write_summary {name} {
  set area [expr {[rsz::design_area] * 1e12}]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set summary [format "wns_slow_ps=%.1f tns_slow_ps=%.0f hold_slow_ps=%.1f wns_fast_ps=%.1f hold_fast_ps=%.1f shift_hold_slow_ps=%.1f shift_hold_fast_ps=%.1f cell_area_um2=%.1f utilization_pct=%.1f port_skew_ps=%.1f" \
    [scene_slack func_slow max] [total_negative_slack -max] [scene_slack func_slow min] \
    [scene_slack func_fast max] [scene_slack func_fast min] \
    [scene_slack shift_slow min] [scene_slack shift_fast min] $area [expr {100.0 * $area / $core_area}] [core_port_skew]]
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
  read_constraints_again
}
