# ============================================================================
# views.tcl: hand-off views of the final layout, one session each
# ============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set views    $::env(VIEWS_DIR)
file mkdir $views

# A session serves either one corner (its Liberty and SPEF) or one mode
# (its SDC, and for func the LEF abstract and the netlist).
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set mode   func
} else {
  set corner slow
  set mode   $::env(VIEW_MODE)
}
set corner_tags {slow ss typical tt fast ff}
set libraries   {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST}
set tag [dict get $corner_tags $corner]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# One corner's Liberty alone: with several loaded, every view takes the slow
# clock-to-output. The SRAM's typical view stands in at every corner.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env([dict get $libraries $corner]) $::env(LIB_MACROS)] {
  read_liberty $lib
}
read_db $results/6_final.odb
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival. The timing model is
# written from a copy of the constraints without set_driving_cell, since the
# model would otherwise carry the outside driver's delay into every arc.
set ::clock_tree_built 1
set constraints [file dirname $::env(FUNC_SDC)]
set sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
if {[info exists ::env(VIEW_CORNER)]} {
  set copy [file join $views sdc_undriven]
  file mkdir $copy
  foreach file [glob -directory $constraints *.sdc] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
    set channel [open [file join $copy [file tail $file]] w]
    puts -nonewline $channel $text
    close $channel
  }
  set sdc [file join $copy [file tail $sdc]]
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the SPEF is the same at every
# corner; each corner still gets its own file under its name.
if {[info exists ::env(VIEW_CORNER)]} {
  set spef [file join $views epc_engine_$tag.spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef

  # The views of 1.1 take the tool settings of the model hook, which times
  # the inputs of a gate that share a net one at a time, as sign-off does.
  # Release 1.0's views were written without it and rebuild as shipped.
  if {[info exists ::env(VIEW_HOOK)]} { source [file join $::env(FLOW_HOOKS) $::env(VIEW_HOOK)] }
  write_timing_model -library_name epc_engine_$tag [file join $views epc_engine_$tag.lib]
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# ----------------------------------------------------------------------------
# Mode views
# ----------------------------------------------------------------------------
write_sdc [file join $views epc_engine_$mode.sdc]
if {$mode ne "func"} exit

write_abstract_lef -bloat_occupied_layers [file join $views epc_engine.lef]

# Fill, decap and tap cells carry no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical [file join $views epc_engine.v]
