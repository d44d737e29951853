# Picture of a level, drawn from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply mesh would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image {*}$hidden -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
