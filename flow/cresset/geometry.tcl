# Floorplan geometry of the top, in microns, from the FLOORPLAN_* settings

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

proc on_grid {value step} {
  set steps [expr {$value / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF for $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc site_width {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [microns [$site getWidth]]
    }
  }
  error "site $name not found"
}

# Master of an SRAM wrapper's macro, from its instance name
proc sram_master {wrapper} {
  if {[string match u_cell_ram* $wrapper]} {
    return fakeram_256x128
  }
  return fakeram_256x64
}

# Every box as {x0 y0 x1 y1}. The result holds die, core, the planes, the
# SRAMs with their orientation, the channels and the regions of the top.
proc floorplan_geometry {} {
  lassign $::env(FLOORPLAN_DIE) die_w die_h
  set margin $::env(FLOORPLAN_MARGIN)
  set column $::env(FLOORPLAN_COLUMN)
  set end $::env(FLOORPLAN_END)
  set strip $::env(FLOORPLAN_STRIP)
  set channel $::env(FLOORPLAN_SRAM_CHANNEL)
  set bay $::env(FLOORPLAN_BAY)
  lassign $::env(FLOORPLAN_PLANE_SIZE) plane_w plane_h
  set pitch $::env(FLOORPLAN_PLANE_PITCH)
  set site [site_width $::env(SITE)]

  set core_top [expr {$die_h - $margin}]
  set west [expr {$margin + $column}]
  set east [expr {$die_w - $margin - $column}]
  set g [dict create]
  dict set g die [list 0 0 $die_w $die_h]
  dict set g core [list $margin $margin [expr {$die_w - $margin}] $core_top]

  # South band: the planes in the middle, the rest of the band at both ends
  set ends [expr {($east - $west - 3 * $pitch - $plane_w) / 2.0}]
  if {$ends < 0 || ![on_grid $ends $site]} {
    error "the planes leave $ends um at each end of the south band"
  }
  set planes {}
  set plane_channels {}
  for {set p 0} {$p < 4} {incr p} {
    set x [expr {$west + $ends + $p * $pitch}]
    lappend planes [list $x $margin [expr {$x + $plane_w}] [expr {$margin + $plane_h}]]
    if {$p > 0} {
      lappend plane_channels [list [expr {$x - $pitch + $plane_w}] $margin $x [expr {$margin + $plane_h}]]
    }
  }
  dict set g planes $planes
  dict set g plane_channels $plane_channels

  # North band. Each pair is a west column in MY and an east column in R0,
  # their pins facing the channel between them.
  set strip_y [expr {$margin + $plane_h}]
  set sram_y [expr {$strip_y + $strip}]
  set pairs $::env(FLOORPLAN_SRAM_PAIRS)
  set stack_gap $::env(FLOORPLAN_SRAM_STACK_GAP)
  set middle $::env(FLOORPLAN_MIDDLE_BAY)
  lassign [master_size [sram_master u_cell_ram0]] sram_w column_height
  set column_height [expr {$column_height + $stack_gap}]

  # The middle bay takes what the other pairs and bays leave
  set used [expr {2 * $end}]
  foreach pair $pairs {
    set used [expr {$used + [snap_up [expr {2 * $sram_w + $channel}] $site]}]
  }
  set used [expr {$used + ([llength $pairs] - 2) * $bay}]
  set middle_bay [expr {$site * floor(($east - $west - $used) / $site + 1e-6)}]

  set srams {}
  set channels {}
  set pair_boxes {}
  set bays {}
  set x [expr {$west + $end}]
  set i 0
  foreach pair $pairs {
    lassign [split $pair +] west_column east_column
    set x_east [expr {$x + $sram_w + $channel}]
    if {![on_grid $x_east $site]} {
      error "channel $channel puts the east SRAM of $pair off the site grid"
    }
    foreach names [list $west_column $east_column] x_column [list $x $x_east] orient {MY R0} {
      set y $sram_y
      foreach name [lreverse [split $names /]] {
        lassign [master_size [sram_master $name]] w h
        dict set srams $name [list $x_column $y $orient]
        set y [expr {$y + $h + $stack_gap}]
      }
    }
    lappend channels [list [expr {$x + $sram_w}] $sram_y $x_east [expr {$sram_y + $column_height}]]
    set pair_end [expr {$x_east + $sram_w}]
    lappend pair_boxes [list $x $sram_y $pair_end $core_top]
    if {$i < [llength $pairs] - 1} {
      set width [expr {$i == $middle ? $middle_bay : $bay}]
      set next [expr {[snap_up $pair_end $site] + $width}]
      lappend bays [list $pair_end $sram_y $next $core_top]
      set x $next
    }
    incr i
  }
  if {abs([snap_up $pair_end $site] + $end - $east) > 1e-6} {
    error "the SRAM row ends at $pair_end, not $end short of the east column"
  }
  dict set g srams $srams
  dict set g sram_channels $channels
  dict set g sram_pairs $pair_boxes
  dict set g bays $bays

  # Feedthrough repeater columns, west to east, each as a box in the south
  # band and a box above it. Over the planes a repeater can stand only in the
  # channels between them, so the three channels take the middle columns.
  # The outer columns stand at the planes' outer edges, on a strip of rows
  # that the floorplan keeps in the south band's ends, and in the bays
  # between the first and the last two SRAM pairs above. That splits every
  # bit into six segments of 60 to 76 um (floorplan document, Feedthrough).
  set feed_strip $::env(FLOORPLAN_FEED_STRIP)
  set first_plane [lindex $planes 0 0]
  set last_plane [lindex $planes end 2]
  set feed_columns {}
  lappend feed_columns [list [list [expr {$first_plane - $feed_strip}] $margin $first_plane $strip_y] \
    [list [lindex $bays 0 0] $strip_y [lindex $bays 0 2] $core_top]]
  foreach box $plane_channels {
    lassign $box x0 - x1
    lappend feed_columns [list $box [list $x0 $strip_y $x1 $core_top]]
  }
  lappend feed_columns [list [list $last_plane $margin [expr {$last_plane + $feed_strip}] $strip_y] \
    [list [lindex $bays end 0] $strip_y [lindex $bays end 2] $core_top]]
  dict set g feed_columns $feed_columns

  # Regions of the top's own logic (floorplan document, Regions). The
  # engine's share of the strip lies below the middle bay and below every
  # context pair, joined where they touch.
  set spans [list [lrange [lindex $bays $middle] 0 2]]
  foreach pair $pairs box $pair_boxes {
    if {![string match u_cell_ram* $pair]} {
      lappend spans $box
    }
  }
  set engine_strip {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 - x1
    if {[llength $engine_strip] > 0 && abs([lindex $engine_strip end 2] - $x0) < 1e-6} {
      lset engine_strip end 2 $x1
    } else {
      lappend engine_strip [list $x0 $strip_y $x1 $sram_y]
    }
  }
  set regions [dict create]
  dict set regions feed_west [list [list $margin $margin $west $core_top]]
  dict set regions feed_east [list [list $east $margin [expr {$die_w - $margin}] $core_top]]
  dict set regions regport [list [list $west $strip_y [expr {$west + $end}] $core_top]]
  dict set regions status [list [list [expr {$east - $end}] $strip_y $east $core_top]]
  dict set regions engine [concat $engine_strip [list [lindex $bays $middle]]]

  # Staging of cell-buffer pair j: the strip below the pair and one of the
  # narrow bays beside it, the one toward the middle where that is free.
  # The pairs choose from the middle outward, so that a pair beside the
  # middle bay, which is the engine's, takes its outer bay and pushes the
  # next pair out by one bay too.
  set last [expr {[llength $pairs] - 1}]
  set order [concat [lreverse [lsearch -all -glob [lrange $pairs 0 $middle] u_cell_ram*]] \
    [lmap i [lsearch -all -glob [lrange $pairs [expr {$middle + 1}] end] u_cell_ram*] {expr {$i + $middle + 1}}]]
  set staging_bay [dict create]
  set taken [list $middle]
  foreach i $order {
    set inner [expr {$i <= $middle ? $i : $i - 1}]
    set outer [expr {$i <= $middle ? $i - 1 : $i}]
    foreach choice [list $inner $outer] {
      if {$choice >= 0 && $choice < $last && $choice ni $taken} {
        dict set staging_bay $i $choice
        lappend taken $choice
        break
      }
    }
    if {![dict exists $staging_bay $i]} {
      error "no free bay for the staging of [lindex $pairs $i]"
    }
  }
  set i 0
  foreach pair $pairs box $pair_boxes {
    if {[regexp {^u_cell_ram(\d+)\+} $pair -> lane]} {
      set bay [lindex $bays [dict get $staging_bay $i]]
      set x0 [expr {min([lindex $box 0], [lindex $bay 0])}]
      set x1 [expr {max([lindex $box 2], [lindex $bay 2])}]
      dict set regions staging_$lane [list [list $x0 $strip_y $x1 $sram_y] $bay]
    }
    incr i
  }
  # North band: the rows between the SRAMs' tops and the north edge. Above a
  # cell-buffer pair they hold that pair's egress lane, under its pins, and
  # above the context pairs they belong to the engine.
  set sram_top [expr {$sram_y + $column_height}]
  set north_band [expr {$core_top - $sram_top >= 1.0 ? $core_top - $sram_top : 0.0}]
  if {$north_band > 0} {
    foreach pair $pairs box $pair_boxes {
      lassign $box x0 - x1
      set north [list $x0 $sram_top $x1 $core_top]
      if {[regexp {^u_cell_ram(\d+)\+} $pair -> lane]} {
        dict set regions egress_$lane [list $north]
      } else {
        dict lappend regions engine $north
      }
    }
  }
  # Channels of the cell-buffer pairs by lane, the others A, B, ... west
  # to east
  set i 0
  foreach pair $pairs box $channels {
    if {[regexp {^u_cell_ram(\d+)\+} $pair -> lane]} {
      set label channel_$lane
    } else {
      set label channel_[string index ABCDEFGH $i]
      incr i
    }
    dict set regions $label [list $box]
  }
  # The ends of the south band have no rows but for a box at the east end,
  # beside plane 3, for the egress's release queue, whose nets stay local
  # (floorplan document, Regions)
  if {$ends > 0} {
    set queue_x0 [expr {$last_plane + $feed_strip}]
    set queue_x1 [expr {$queue_x0 + $::env(FLOORPLAN_QUEUE_BOX)}]
    if {$queue_x1 > $east} {
      error "the release queue's box does not fit in the south band's east end"
    }
    dict set regions south_west [list [list $west $margin [expr {$first_plane - $feed_strip}] $strip_y]]
    dict set regions release_queue [list [list $queue_x0 $margin $queue_x1 $strip_y]]
    dict set regions south_east [list [list $queue_x1 $margin $east $strip_y]]
  }
  set i 1
  foreach box $plane_channels {
    dict set regions plane_channel_$i [list $box]
    incr i
  }
  dict set g regions $regions
  dict set g middle_x [expr {$die_w / 2.0}]
  return $g
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
