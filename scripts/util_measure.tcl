# Cell area against the rows, per region and between macros: util_measure.tcl LEVEL DEF|ODB OUT

lassign $argv level def_file out_file
if {$out_file eq ""} {
  puts "usage: util_measure.tcl LEVEL DEF OUT"
  exit 2
}

# A layout database carries its own LEFs
if {[file extension $def_file] eq ".odb"} {
  read_db $def_file
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $def_file
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::unit}]
}
proc dbu {value} {
  return [expr {round($value * $::unit)}]
}

set out [open $out_file w]
puts $out "level $level"
puts $out "def $def_file"

# Free core area: the rows, which stop at the macros' halos
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts $out [format "rows %d %.3f" [llength $rows] $row_area]

# Cells by kind. Taps count as cells, because they take sites that logic
# cannot use; fill and decap only fill what is left.
set kinds [dict create logic {0 0.0} tap {0 0.0} fill {0 0.0} decap {0 0.0}]
set counted {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    lappend macros [list [string map {\\ {}} [$inst getName]] $name [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    continue
  }
  if {[string match FILLER* $name]} {
    set kind fill
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind logic
  }
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  lassign [dict get $kinds $kind] n a
  dict set kinds $kind [list [incr n] [expr {$a + $area}]]
  if {$kind in {logic tap}} {
    lappend counted [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
  }
}
dict for {kind figures} $kinds {
  puts $out [format "cells %s %d %.3f" $kind {*}$figures]
}
puts $out "macros [llength $macros]"

# Regions of the top: counted cells whose centre lies in a region's boxes,
# over the rows inside those boxes
if {$level eq "cresset"} {
  source [file join [file dirname [info script]] .. flow cresset geometry.tcl]
  set g [floorplan_geometry]
  dict for {region boxes} [dict get $g regions] {
    set free 0.0
    set area 0.0
    foreach box $boxes {
      lassign [lmap v $box {dbu $v}] x0 y0 x1 y1
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
        set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
        if {$dx > 0 && $dy > 0} {
          set free [expr {$free + [microns $dx] * [microns $dy]}]
        }
      }
      foreach cell $counted {
        lassign $cell cx cy a
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
          set area [expr {$area + $a}]
        }
      }
    }
    puts $out [format "region %s %.3f %.3f" $region $free $area]
  }
}

# Signal pins of a macro: on which side of its centre they lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {([$pin xMin] + [$pin xMax]) / 2 < $middle} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return both
}

# Gaps between facing macros with no macro between them. The axis is x for
# macros side by side and y for macros one over the other.
foreach a $macros {
  lassign $a a_name a_master a_orient ax0 ay0 ax1 ay1 a_inst
  foreach b $macros {
    lassign $b b_name b_master b_orient bx0 by0 bx1 by1 b_inst
    if {$a_name eq $b_name} {
      continue
    }
    foreach axis {x y} {
      if {$axis eq "x"} {
        set gap [expr {$bx0 - $ax1}]
        set lo [expr {max($ay0, $by0)}]
        set hi [expr {min($ay1, $by1)}]
      } else {
        set gap [expr {$by0 - $ay1}]
        set lo [expr {max($ax0, $bx0)}]
        set hi [expr {min($ax1, $bx1)}]
      }
      if {$gap < 0 || $hi <= $lo} {
        continue
      }
      set blocked 0
      foreach c $macros {
        lassign $c c_name - - cx0 cy0 cx1 cy1
        if {$c_name eq $a_name || $c_name eq $b_name} {
          continue
        }
        if {$axis eq "x" && $cx1 > $ax1 && $cx0 < $bx0 && $cy1 > $lo && $cy0 < $hi} {
          set blocked 1
        }
        if {$axis eq "y" && $cy1 > $ay1 && $cy0 < $by0 && $cx1 > $lo && $cx0 < $hi} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set facing [expr {$axis eq "x" ? "[pin_side $a_inst]/[pin_side $b_inst]" : "-"}]
      puts $out [format "gap %s %s %s %s %s %s %.3f %.3f" $axis $a_name $a_master $b_name $b_master \
        $facing [microns $gap] [microns [expr {$hi - $lo}]]]
    }
  }
}

close $out
puts "util_measure: done"
