# Top power grid

source $::env(FLOW_COMMON)/init.tcl
source [file join [file dirname [info script]] geometry.tcl]
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The chip's grid meets the mesh on M9
define_pdn_grid -name core -pins M9

add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins

# M5 between the feedthrough columns
set m5_width $::env(PDN_M5_WIDTH)
set m5_spacing $::env(PDN_M5_SPACING)
set m5_pitch $::env(PDN_M5_PITCH)
set column $::env(FLOORPLAN_COLUMN)
set core_width [expr {[lindex $::env(FLOORPLAN_DIE) 0] - 2 * $::env(FLOORPLAN_MARGIN)}]
set pairs [expr {int(floor(($core_width - $column - $::env(PDN_M5_OFFSET)) / $m5_pitch)) + 1}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $::env(PDN_M5_OFFSET) -number_of_straps $pairs
foreach offset $::env(PDN_M5_EXTRA_PAIRS) {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $offset -number_of_straps 1
}

# M5 in the feedthrough columns, centred in each
set column_pairs $::env(PDN_COLUMN_PAIRS)
set column_pitch $::env(PDN_COLUMN_PITCH)
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set inset [expr {($column - ($column_pairs - 1) * $column_pitch - $pair_width + $m5_width) / 2.0}]
foreach offset [list $inset [expr {$core_width - $column + $inset}]] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $column_pitch -offset $offset -number_of_straps $column_pairs
}

# M5 in the feedthrough strips at the planes' outer edges. Their repeaters,
# clock leaves and hold buffers draw as densely as the columns, and the
# 5.4 um pattern gave each strip one pair, or none where the plane's edge
# cuts it: the drop peaked at the strips' north ends. Each strip gets the
# columns' three pairs, less any that would touch a pair of the pattern.
set margin $::env(FLOORPLAN_MARGIN)
set pattern {}
for {set k 0} {$k < $pairs} {incr k} {
  lappend pattern [expr {$::env(PDN_M5_OFFSET) + $k * $m5_pitch}]
}
set pattern [concat $pattern $::env(PDN_M5_EXTRA_PAIRS)]
set feed_columns [dict get [floorplan_geometry] feed_columns]
foreach column_boxes [list [lindex $feed_columns 0] [lindex $feed_columns end]] {
  lassign [lindex $column_boxes 0] x0 - x1
  set strip_inset [expr {($x1 - $x0 - ($column_pairs - 1) * $column_pitch - $pair_width + $m5_width) / 2.0}]
  for {set k 0} {$k < $column_pairs} {incr k} {
    set offset [expr {$x0 - $margin + $strip_inset + $k * $column_pitch}]
    set clear 1
    foreach other $pattern {
      if {abs($offset - $other) < 2 * $pair_width} {
        set clear 0
      }
    }
    if {$clear} {
      add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $m5_pitch -offset $offset -number_of_straps 1
      puts [format "feedthrough strip pair at x = %.3f um" [expr {$offset + $margin}]]
    }
  }
}

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
  -offset $::env(PDN_MESH_OFFSET) -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
  -offset $::env(PDN_MESH_OFFSET) -starts_with POWER

# The mesh's first VSS strap is 8 um above the core's south edge, so a
# narrow VSS strap feeds the south ends of the M5 straps. It stays below the
# planes' M5 pins, whose landing points feed the plane's own IR run.
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_SOUTH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
  -offset $::env(PDN_SOUTH_OFFSET) -nets VSS -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Each stack from M8 down to M5 blocks M6 for its height, under every M8
# strap along the die, and M6 is the only horizontal layer over the planes
# and SRAMs. So the stacks keep to a few rows of cuts. The V6 cuts need a
# wider pitch than the default arrays give.
add_pdn_connect -grid core -layers {M5 M8} -max_rows $::env(PDN_STACK_ROWS) \
  -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# SRAMs: their M4 stripes take the core's M5 straps that cross them
define_pdn_grid -macro -cells {fakeram_256x128 fakeram_256x64} -name sram -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# Planes: their M5 pins take the stacks from M8
define_pdn_grid -macro -cells $::env(FLOORPLAN_PLANE) -name plane -grid_over_boundary
add_pdn_connect -grid plane -layers {M5 M8} -max_rows $::env(PDN_STACK_ROWS) \
  -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)

# A via that does not fit leaves a strap or a macro's stripe unfed, and the
# generator only warns
set failed [build_file reports/3_pdn_failed_vias.rpt]
file delete $failed
pdngen -failed_via_report $failed
if {[file exists $failed] && [file size $failed] > 0} {
  fail "the power grid has failed vias, listed in $failed"
}

save_stage 3_pdn
