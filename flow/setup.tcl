# ============================================================================
# setup.tcl: libraries, settings and stage helpers
# ============================================================================

source flow/config.tcl

set ::platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set ::results  $::env(RESULTS_DIR)
set ::reports  $::env(REPORTS_DIR)
file mkdir $::results $::reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# The slow corner alone until the clock tree; a stage that repairs hold sets
# flow_corners to {slow fast} before it sources this file. The SRAM has a
# typical view only, which stands in at both corners.
if {![info exists ::flow_corners]} { set ::flow_corners {slow} }
if {[llength $::flow_corners] > 1} {
  define_corners {*}$::flow_corners
}
foreach corner $::flow_corners {
  set corner_option [expr {[llength $::flow_corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [concat $::env(LIB_[string toupper $corner]) $::env(LIB_MACROS)] {
    read_liberty {*}$corner_option $lib
  }
}

# DFFHQx4 has no scan twin, so neither repair nor the tree may bring it back.
set_dont_use [concat $::env(DONT_USE) DFFHQx4* DFFLQx4*]

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
# The flow leaves scan_en and test_mode free, so that the scan enable gets a
# buffer tree, which repair skips on a constant net, and the shift paths get
# hold repair. Sign-off holds both by case analysis in each mode.
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc load_stage {name} {
  read_db $::results/$name.odb
  read_constraints
  source $::platform/setRC.tcl
  set_routing_layers -signal $::route(signal) -clock $::route(clock)
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

# Hooks hold commands of the place-and-route tool that OpenROAD lacks.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
