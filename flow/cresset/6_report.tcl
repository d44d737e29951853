# Top reports after placement at the slow corner: the checks and timing of
# every level, then the regions, the middle cut and a global route

# The common checks end the run at a fault. Their verdict is held back to
# the end, so that a failing constraint check still leaves the region, cut
# and route reports.
rename exit exit_now
proc exit {{code 0}} {
  error "checks of every level: exit $code"
}
set common_failed [catch {source $::env(FLOW_COMMON)/6_report.tcl} common_result]
rename exit {}
rename exit_now exit

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] regions.tcl]

set reports [build_file reports]
set g [floorplan_geometry]

# Cell area by region of the floorplan
set out [open $reports/6_regions.rpt w]
puts $out [format "%-16s %10s %10s %8s" region area_um2 cells_um2 density]
foreach line [region_densities [dict get $g regions]] {
  lassign $line name area cells
  puts $out [format "%-16s %10.1f %10.1f %7.1f%%" $name $area $cells [expr {100.0 * $cells / $area}]]
}
close $out

# Nets across the vertical line through the middle of the die, and across
# the line through a plane or an SRAM column with the least room
set crossing [middle_cut_nets [dict get $g middle_x]]
lassign [worst_macro_cut $g] worst_x worst_nets worst_tracks
puts [format "nets across the middle cut: %d, across x = %.1f: %d for %.0f usable tracks" \
  $crossing $worst_x $worst_nets $worst_tracks]

# A global route over the plane abstracts, with the capacity that the
# global route after the tree takes. It stops with an error where it cannot
# remove the overflow, and the congestion report then shows where.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_groute_adjustments
if {[catch {global_route -congestion_report_file $reports/6_congestion.rpt} message]} {
  puts $message
  set routed "overflow"
} else {
  set routed "clean"
}
puts "global route: $routed"

set out [open $reports/6_summary.txt a]
puts $out [format "middle_cut_nets=%d macro_cut_nets=%d macro_cut_tracks=%.0f macro_cut_x=%.1f global_route=%s" \
  $crossing $worst_nets $worst_tracks $worst_x $routed]
close $out

if {$routed ne "clean"} {
  fail "global route leaves overflow, see $reports/6_congestion.rpt"
}

if {$common_failed} {
  fail $common_result
}
