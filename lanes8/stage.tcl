# ============================================================================
# stage.tcl: a layout stage of release 2.0
# ============================================================================

# Runs the stage script of 1.0 named by STAGE_SCRIPT. Its settings file is
# followed by lanes8/config.tcl, and a flow script that lanes8/ holds under
# the same name is read in place of 1.0's.
rename source source_file

proc source {args} {
  set path [lindex $args end]
  set own [file join lanes8 [file tail $path]]
  if {[string match flow/*.tcl $path] && $path ne "flow/config.tcl" && [file exists $own]} {
    set path $own
  }
  uplevel 1 [list source_file {*}[lrange $args 0 end-1] $path]
  if {$path eq "flow/config.tcl"} {
    uplevel 1 [list source_file lanes8/config.tcl]
  }
}

source $::env(STAGE_SCRIPT)
