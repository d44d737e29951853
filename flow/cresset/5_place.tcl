# Top placement: the feedthrough by script, the staging in regions, global
# placement, scan chains by location, repair and legal placement

source $::env(FLOW_COMMON)/init.tcl
source $::env(FLOW_COMMON)/scan.tcl
source [file join [file dirname [info script]] geometry.tcl]
load_stage 4_scan

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set regions [dict get [floorplan_geometry] regions]

# Cells whose names match one of the expressions are held inside the boxes
# of a region, and the global placement keeps other cells out of them. An
# expression given with a first and last bit takes only the cells whose
# first index after its match lies in that range.
proc hold_in_region {name boxes expressions} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_physical_only $inst]} {
      continue
    }
    # The database keeps the netlist's escapes in bus names
    set plain [string map {\\ {}} [$inst getName]]
    foreach item $expressions {
      lassign $item expression first last
      if {![regexp -indices $expression $plain match]} {
        continue
      }
      if {$first ne ""} {
        set rest [string range $plain [expr {[lindex $match 1] + 1}] end]
        if {![regexp {^\[(\d+)\]} $rest -> bit] || $bit < $first || $bit > $last} {
          continue
        }
      }
      $group addInst $inst
      incr count
      break
    }
  }
  if {$count == 0} {
    fail "no cells for region $name"
  }
  puts "region $name: $count cells"
}

# Legal sites for cells of one width inside a box, each as {x y orient},
# ordered by y and then x, clear of the taps and of cells already placed
proc free_slots {box width} {
  set block [ord::get_db_block]
  lassign [lmap v $box {dbu $v}] x0 y0 x1 y1
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set b [$inst getBBox]
    if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
      dict lappend taken [$b yMin] [list [$b xMin] [$b xMax]]
    }
  }
  set slots {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] < $y0 || [$r yMax] > $y1 || [$r xMax] <= $x0 || [$r xMin] >= $x1} {
      continue
    }
    set step [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + $step * int(ceil(double(max($x0, [$r xMin]) - $origin) / $step))}]
    set end [expr {min($x1, [$r xMax])}]
    set used [lsort -integer -index 0 [expr {[dict exists $taken [$r yMin]] ? [dict get $taken [$r yMin]] : {}}]]
    while {$x + $width <= $end} {
      set clash ""
      foreach span $used {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set clash [lindex $span 1]
          break
        }
      }
      if {$clash ne ""} {
        set x [expr {$origin + $step * int(ceil(double($clash - $origin) / $step))}]
        continue
      }
      lappend slots [list $x [$r yMin] [$row getOrient]]
      set x [expr {$x + $width}]
    }
  }
  # The floorplan splits some rows and so changes the rows' order
  return [lsort -integer -index 1 [lsort -integer -index 0 $slots]]
}

# Cells in the order of their wanted y spread over the slots in that order,
# so that the column keeps the order of the pins beside it
proc place_in_column {cells wanted_y box status} {
  set width [[[lindex $cells 0] getMaster] getWidth]
  set slots [free_slots $box $width]
  set count [llength $cells]
  if {[llength $slots] < $count} {
    fail "[llength $slots] sites for $count cells in {$box}"
  }
  set order [lsort -real -indices $wanted_y]
  set spread [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
  set k 0
  foreach i $order {
    lassign [lindex $slots [expr {round($k * $spread)}]] x y orient
    set inst [lindex $cells $i]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr k
  }
}

proc pin_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Feedthrough: a fixed column of flops along each edge, each flop beside its
# pin, and a fixed repeater per bit in each of five columns across the die.
# The repair leaves these wires alone, since a buffer of its own would land
# over a plane or an SRAM and be pulled far off its line.
set block [ord::get_db_block]
set west_flops {}
set east_flops {}
set west_y {}
set east_y {}
set bits {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_feedthrough\.west\[(\d+)\]} $plain -> bit]} {
    dict set bits $bit west $inst
  } elseif {[regexp {^u_feedthrough\.east\w*\[(\d+)\]} $plain -> bit]} {
    dict set bits $bit east $inst
  }
}
dict for {bit flops} $bits {
  lappend west_flops [dict get $flops west]
  lappend east_flops [dict get $flops east]
  lappend west_y [pin_y [$block findBTerm "fwd_in\[$bit\]"]]
  lappend east_y [pin_y [$block findBTerm "fwd_out\[$bit\]"]]
}
# Each west flop drives the first segment of its bit
set strong [[ord::get_db] findMaster $::env(PLACE_FEED_FLOP)]
foreach flop $west_flops {
  $flop swapMaster $strong
}
place_in_column $west_flops $west_y [lindex [dict get $regions feed_west] 0] FIRM
place_in_column $east_flops $east_y [lindex [dict get $regions feed_east] 0] FIRM

# The columns hold their own flops alone. Left open, they filled to 65 and
# 77% with register port logic, scan buffers and the repair's buffers, so a
# placement blockage covers each column once its flops are fixed.
foreach column {feed_west feed_east} {
  lassign [lindex [dict get $regions $column] 0] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# Both ends of each SRAM channel, where the channel's wires meet those of
# the band beyond under the SRAMs' M6, are kept free of logic. Filled, the
# north ends had more nets than tracks and the router left hundreds of
# violations there; with the north ends free, the south ends took them.
foreach box [dict get [floorplan_geometry] sram_channels] {
  lassign $box x0 y0 x1 y1
  foreach {low high} [list [expr {$y1 - $::env(PLACE_MOUTH_DEPTH)}] [expr {$y1 + $::env(PLACE_MOUTH_HEIGHT)}] \
                        [expr {$y0 - $::env(PLACE_MOUTH_HEIGHT)}] [expr {$y0 + $::env(PLACE_MOUTH_DEPTH)}]] {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $low] [dbu $x1] [dbu $high]]
    $blockage setSoft
  }
}

# The placer fills the rows around fixed cells to its density, and each
# plane channel holds a fixed repeater column on 7% of its rows, so the
# channel between planes 0 and 1 stood at 51.6% after placement and 53.2%
# once routed. One row in every PLACE_PLANE_CHANNEL_ROW_STEP is kept from
# global placement, which brings the channels back to the placement density
# (floorplan document, Regions). The placer takes no partial density on a
# blockage, so the rows are blocked whole.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set step $::env(PLACE_PLANE_CHANNEL_ROW_STEP)
foreach box [dict get [floorplan_geometry] plane_channels] {
  lassign [lmap v $box {dbu $v}] x0 y0 x1 y1
  for {set y [expr {$y0 + ($step - 1) * $row_height}]} {$y + $row_height <= $y1} {incr y [expr {$step * $row_height}]} {
    set blockage [odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $row_height}]]
    $blockage setSoft
  }
}

# Repeaters: one a bit in each column of the floorplan, west to east, each
# on the free site nearest its bit's line, so that no wire leaves the line
# for long
proc place_on_lines {cells wanted_y boxes} {
  set width [[[lindex $cells 0] getMaster] getWidth]
  set rows [dict create]
  foreach box $boxes {
    lassign $box x0 - x1
    set center [dbu [expr {($x0 + $x1) / 2.0}]]
    foreach slot [free_slots $box $width] {
      lassign $slot x y
      dict lappend rows $y [list [expr {abs($x + $width / 2 - $center)}] $slot]
    }
  }
  set row_ys [lsort -integer [dict keys $rows]]
  dict for {y slots} $rows {
    dict set rows $y [lsort -real -index 0 $slots]
  }
  set count 0
  foreach inst $cells y $wanted_y {
    set best ""
    foreach row_y $row_ys {
      if {[llength [dict get $rows $row_y]] == 0} {
        continue
      }
      if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
        set best $row_y
      }
    }
    if {$best eq ""} {
      fail "no site left for [$inst getName]"
    }
    set slots [dict get $rows $best]
    lassign [lindex $slots 0 1] x slot_y orient
    dict set rows $best [lrange $slots 1 end]
    $inst setOrient $orient
    $inst setLocation $x $slot_y
    $inst setPlacementStatus FIRM
    incr count
  }
  return $count
}

set repeater_master [[ord::get_db] findMaster $::env(PLACE_FEED_REPEATER)]
set line_y {}
foreach flop_y $west_y other_y $east_y {
  lappend line_y [expr {($flop_y + $other_y) / 2}]
}
set drivers {}
foreach flop $west_flops {
  lappend drivers [list $flop QN]
}
set wires {}
set count 0
foreach boxes [dict get [floorplan_geometry] feed_columns] {
  set column {}
  set next {}
  foreach driver $drivers {
    lassign $driver inst pin
    set net [[$inst findITerm $pin] getNet]
    set repeater [odb::dbInst_create $block $repeater_master "feed_repeater_$count"]
    set far [odb::dbNet_create $block "feed_wire_$count"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $far
      }
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far
    lappend column $repeater
    lappend next [list $repeater Y]
    lappend wires [$net getName] [$far getName]
    incr count
  }
  place_on_lines $column $line_y $boxes
  set drivers $next
}
global_connect
set_dont_touch [get_nets [lsort -unique $wires]]
puts "feedthrough: [llength $west_flops] bits, flops and repeaters placed"

# Staging slots below their SRAMs: slot m of every intake waits for SRAM m,
# and SRAMs 0, 1, 4 and 5 stand west of the middle bay. Each slot is held
# to its side only, not to its own pair, which left the global route with
# overflow at the strip's mouths (see the run records).
hold_in_region staging_west [concat [dict get $regions staging_0] [dict get $regions staging_1]] \
  {{{^g_intake\[\d\]\.u_intake\.g_slot\[[0145]\]\.}}}
hold_in_region staging_east [concat [dict get $regions staging_2] [dict get $regions staging_3]] \
  {{{^g_intake\[\d\]\.u_intake\.g_slot\[[2367]\]\.}}}

# The egress's release queue in its box at the south band's east end. Left
# free, the placer spread its 1,024 flops and 128 clock gates into the plane
# channels, 594 of them between planes 2 and 3, which then ended at 57%.
# Its nets stay local but for a pointer in and a pointer out.
hold_in_region release_queue [dict get $regions release_queue] \
  {{{^u_egress\.queue\[}} {{^u_egress\.g_queue\[}}}

# Each lane's share of the egress buffer and its copy of the read pointer
# stand in the north band above its pair, under its pins. Left free, a fifth
# of lane 1's entries stayed in channel 1 beside the read return and the
# write stage.
set egress_entries {}
foreach inst [$block getInsts] {
  if {[regexp {^u_egress\.g_entry\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> entry]} {
    dict set egress_entries $entry 1
  }
}
set depth [dict size $egress_entries]
puts "egress: $depth entries"
foreach pair $::env(FLOORPLAN_SRAM_PAIRS) {
  if {$::env(PLACE_EGRESS_IN_BAND) && [regexp {^u_cell_ram(\d+)\+} $pair -> lane] && [dict exists $regions egress_$lane]} {
    set entries [list {^u_egress\.g_entry\[\d\]\.value} [expr {128 * $lane}] [expr {128 * $lane + 127}]]
    set pointer [list {^u_egress\.read_select} [expr {$depth * $lane}] [expr {$depth * $lane + $depth - 1}]]
    hold_in_region egress_$lane [dict get $regions egress_$lane] [list $entries $pointer]
  }
}

set options [list -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
set before_placement [dict create]
foreach inst [$block getInsts] {
  dict set before_placement [$inst getName] 1
}
global_placement {*}$options
save_stage 5_1_global

# Timing-driven global placement keeps the buffers that it adds, on nets
# with time to spare too (two on an SRAM data input with 650 ps of slack),
# and they crowded the SRAM channels: about 800 um2 over the die. They go,
# and the repair below buffers what needs it.
set placement_buffers {}
set inverters 0
foreach inst [$block getInsts] {
  if {[dict exists $before_placement [$inst getName]]} {
    continue
  }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell ne "" && [get_property $cell is_buffer]} {
    lappend placement_buffers [$inst getName]
  } elseif {$cell ne "" && [get_property $cell is_inverter]} {
    incr inverters
  }
}
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}
puts "buffers of the global placement removed: [llength $placement_buffers], inverters kept: $inverters"

# Chains and the scan_en tree. A chain may pass through the feedthrough
# flops, whose wires are held only for the time of the stitch.
unset_dont_touch [get_nets $wires]
stitch_scan_chains
buffer_scan_enable
set_dont_touch [get_nets $wires]

# The repair merged parts of the scan_en tree into nets of up to 44 loads,
# over the floorplan check's 40, so the tree is held for its time.
set enable_nets [scan_enable_nets]
set_dont_touch [get_nets $enable_nets]

# Slew, capacitance and long wires, then setup
estimate_parasitics -placement
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup
}
unset_dont_touch [get_nets $enable_nets]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 5_place
