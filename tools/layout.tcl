# Options that only the layout tool takes, for the flow's repair commands

# Hold repair pads ends that already meet the margin, against coupling and
# variation, unless told to keep nothing in hand there. The flow's margins
# are measured against sign-off's readings (constraints document, Hold
# margins), so the padding only adds cells: 105 buffers in the plane's ECO
# stage, with no end under the margin.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
