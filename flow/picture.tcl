# ============================================================================
# picture.tcl: layout picture from a DEF
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide everything below it. A placed layout shows
# cells and macros only, a routed one its signal wires too.
set hidden {Layers/M8 Layers/M9 Nets/Power Nets/Ground}
if {![info exists ::env(PICTURE_WIRES)]} { lappend hidden Layers/M5 Layers/M6 Layers/M7 }
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# The die alone, where marks are drawn over the picture afterwards.
if {[info exists ::env(PICTURE_DIE)]} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend options -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                              [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}
save_image -width 2600 {*}$options $::env(PICTURE)
