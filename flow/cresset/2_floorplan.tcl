# Top floorplan: outline, planes and SRAMs, rows and taps, pins

source $::env(FLOW_COMMON)/init.tcl
source $::env(FLOW_COMMON)/floorplan.tcl
source [file join [file dirname [info script]] geometry.tcl]
load_stage synth.v

set block [ord::get_db_block]
set g [floorplan_geometry]

initialize_floorplan -site $::env(SITE) -die_area [dict get $g die] -core_area [dict get $g core]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-24s %-16s %9.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] $orient]
}

proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Planes, west to east by instance number
set planes {}
foreach inst [insts_of $::env(FLOORPLAN_PLANE)] {
  if {![regexp {u_plane(\d+)$} [$inst getName] -> p]} {
    fail "plane instance [$inst getName] has no number"
  }
  dict set planes $p $inst
}
if {[dict size $planes] != 4} {
  fail "found [dict size $planes] instances of $::env(FLOORPLAN_PLANE), not 4"
}
lassign [master_size $::env(FLOORPLAN_PLANE)] plane_w plane_h
if {abs($plane_w - [lindex $::env(FLOORPLAN_PLANE_SIZE) 0]) > 0.001
    || abs($plane_h - [lindex $::env(FLOORPLAN_PLANE_SIZE) 1]) > 0.001} {
  fail "the plane's abstract is $plane_w x $plane_h um, the floorplan plans $::env(FLOORPLAN_PLANE_SIZE)"
}
foreach p {0 1 2 3} box [dict get $g planes] {
  lassign $box x y
  place_fixed [dict get $planes $p] $x $y R0
}

# SRAMs, each found by its master and matched to its wrapper's name
set srams [dict get $g srams]
set placed {}
foreach master {fakeram_256x128 fakeram_256x64} {
  foreach inst [insts_of $master] {
    if {![regexp {^(u_(cell|ctx|rob)_ram\d+)\W} [$inst getName] -> wrapper]
        || ![dict exists $srams $wrapper]} {
      fail "SRAM [$inst getName] has no place in the floorplan"
    }
    lassign [dict get $srams $wrapper] x y orient
    place_fixed $inst $x $y $orient
    lappend placed $wrapper
  }
}
foreach wrapper [dict keys $srams] {
  if {$wrapper ni $placed} {
    fail "no SRAM found for $wrapper"
  }
}

# The ends of the south band beside the planes get no rows. Logic placed
# there pulled its wires across the north band, where only M6 runs over the
# SRAMs, and the global route overflowed (see the run records).
proc remove_rows_in {box} {
  set block [ord::get_db_block]
  lassign [lmap v $box {dbu $v}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] >= $y1 || [$r yMax] <= $y0 || [$r xMin] >= $x1 || [$r xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] origin y
    set name [$row getName]
    set orient [$row getOrient]
    set west [expr {($x0 - $origin) / $step}]
    set east [expr {([$r xMax] - $x1 + $step - 1) / $step}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $origin $y $orient HORIZONTAL $west $step
    }
    if {$east > 0} {
      odb::dbRow_create $block ${name}_e $site [expr {[$r xMax] - $east * $step}] $y $orient HORIZONTAL $east $step
    }
  }
}

set regions [dict get $g regions]
foreach name {south_west south_east} {
  if {[dict exists $regions $name]} {
    remove_rows_in [lindex [dict get $regions $name] 0]
  }
}

# Rows are cut around the macros and get taps. The halo keeps half a micron
# beside each macro free for the router's access to the SRAM pins on M4.
lassign $::env(FLOORPLAN_HALO) halo_x halo_y
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $::env(FLOORPLAN_ROW_MIN_WIDTH)

repair_ties

# Lane pins: straight below the plane pin that each one drives, on its layer
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set lanes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match *lane* $name]} {
    continue
  }
  set target NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(FLOORPLAN_PLANE)} {
      set target $iterm
    }
  }
  if {$target eq "NULL"} {
    fail "lane port $name reaches no plane pin"
  }
  set mpin [lindex [[$target getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box [$target getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr lanes
}
puts "lane pins under their plane pins: $lanes"

# Feedthrough pins: bit i of fwd_in and of fwd_out at the same height, bit 0
# at the south end, so that each bit runs straight across the die on M6
lassign [dict get $g core] - core_y0 - core_y1
lassign [dict get $g die] - - die_x1
set bits 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {fwd_in\[*\]} [$bterm getName]]} {
    incr bits
  }
}
set pitch [expr {($core_y1 - $core_y0) / $bits}]
for {set i 0} {$i < $bits} {incr i} {
  set y [expr {$core_y0 + ($i + 0.5) * $pitch}]
  place_pin -pin_name "fwd_in\[$i\]" -layer $::env(FLOORPLAN_FEED_PIN_LAYER) -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "fwd_out\[$i\]" -layer $::env(FLOORPLAN_FEED_PIN_LAYER) -location [list $die_x1 $y] -force_to_die_boundary
}

# Other pins by edge and stretch (floorplan document, Pins)
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {box axis} {
  lassign $box x0 y0 x1 y1
  if {$axis eq "x"} {
    return [format "%.3f-%.3f" $x0 $x1]
  }
  return [format "%.3f-%.3f" $y0 $y1]
}

set plane_channels [dict get $g plane_channels]
set middle_channel [lindex $plane_channels [expr {[llength $plane_channels] / 2}]]
set_io_pin_constraint -pin_names [ports_matching {clk_core rst_core_n}] \
  -region bottom:[span $middle_channel x]

set middle_bay [lindex [dict get $g bays] $::env(FLOORPLAN_MIDDLE_BAY)]
set_io_pin_constraint -pin_names [ports_matching {egress_tvalid egress_tlast egress_tuser* egress_tready}] \
  -region top:[span $middle_bay x]
foreach box [dict get $g sram_pairs] pair $::env(FLOORPLAN_SRAM_PAIRS) {
  if {![regexp {^u_cell_ram(\d+)\+} $pair -> lane]} {
    continue
  }
  set bits {}
  for {set i [expr {128 * $lane}]} {$i < 128 * ($lane + 1)} {incr i} {
    lappend bits "egress_tdata\[$i\]"
  }
  set_io_pin_constraint -pin_names $bits -region top:[span $box x]
}

set_io_pin_constraint -pin_names [ports_matching {clk_cfg rst_cfg_n cfg_*}] \
  -region left:[span [lindex [dict get $regions regport] 0] y]
set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {status*}] \
  -region right:[span [lindex [dict get $regions status] 0] y]

place_pins -hor_layers $::env(FLOORPLAN_PIN_LAYER_HOR) -ver_layers $::env(FLOORPLAN_PIN_LAYER_VER) \
  -corner_avoidance $::env(FLOORPLAN_PIN_CORNER_AVOIDANCE) \
  -min_distance $::env(FLOORPLAN_PIN_MIN_DISTANCE) -min_distance_in_tracks

save_stage 2_floorplan
