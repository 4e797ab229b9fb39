# ============================================================================
# picture.tcl: layout picture from a DEF
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the grid above M4 would hide them.
set options {}
foreach control {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 2600 {*}$options $::env(PICTURE)
