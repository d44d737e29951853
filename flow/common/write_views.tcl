# Views of a hardened block for the level above, one corner a session

source $::env(FLOW_COMMON)/init.tcl

# The model writer counts a port's driving cell into every arc, which the
# level above would count again, so the constraints are read without drivers
set ::env(SDC_NO_DRIVERS) 1

set corner $::env(VIEW_CORNER)
set views [setting VIEWS_DIR [build_file views]]
file mkdir $views

# Views of a named mode carry its name; the plain ones are the functional
# mode's, from SDC_FILE
set mode [setting VIEW_MODE]
set name $::env(TOP)_$corner
if {$mode ne ""} {
  set name $::env(TOP)_${mode}_$corner
}

# Supply straps of the given layers become the abstract's supply pins, and
# those layers lose their obstruction, so that the level above can strap
# onto the block
proc supply_pins {lef layers} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    set lines [list "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    foreach layer $layers {
      set rects {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
            continue
          }
          lappend rects "        RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
        }
      }
      if {$rects eq ""} {
        fail "[$net getName] has no strap on $layer"
      }
      lappend lines "      LAYER $layer ;" {*}$rects
    }
    lappend lines "    END" "  END [$net getName]"
    dict set pins [$net getName] $lines
  }

  set channel [open $lef]
  set text [split [read $channel] "\n"]
  close $channel
  set out {}
  set skip ""
  set placed 0
  set dropped 0
  foreach line $text {
    set trimmed [string trim $line]
    if {$skip ne ""} {
      if {$trimmed eq "END $skip"} {
        set skip ""
      }
      continue
    }
    if {[regexp {^PIN\s+(\S+)$} $trimmed -> pin] && [dict exists $pins $pin]} {
      set skip $pin
      continue
    }
    if {$trimmed eq "OBS"} {
      dict for {net lines} $pins {
        lappend out {*}$lines
      }
      set placed 1
    } elseif {$placed && $trimmed eq "END"} {
      set dropped 0
    } elseif {$placed && [regexp {^LAYER\s+(\S+)\s*;} $trimmed -> layer]} {
      set dropped [expr {$layer in $layers}]
    }
    if {!$dropped} {
      lappend out $line
    }
  }
  if {!$placed} {
    fail "abstract has no obstruction section to put the supply pins before"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
}

read_db $::env(VIEWS_FROM)
# From a routed database the clocks are propagated through the tree and the
# wires are extracted; from a placed one the clocks are ideal and the wires
# estimated
set routed [expr {[setting VIEWS_ROUTED 0] == 1}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc [setting VIEW_SDC $::env(SDC_FILE)]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $views/$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# The abstract is the same at every corner and is written with the slow one
if {$corner eq "slow"} {
  set lef $views/$::env(TOP).lef
  write_abstract_lef -bloat_occupied_layers $lef.part
  set supply_layers [setting VIEWS_SUPPLY_LAYERS]
  if {$supply_layers ne ""} {
    supply_pins $lef.part $supply_layers
  }
  file rename -force $lef.part $lef
}
write_timing_model -library_name $name -cell_name $::env(TOP) $views/$name.lib.part
file rename -force $views/$name.lib.part $views/$name.lib
