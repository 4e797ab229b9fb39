# ============================================================================
# stage.tcl: a layout stage of release 3.1
# ============================================================================

# Runs the stage script of 1.0 named by STAGE_SCRIPT. Its settings file is
# followed by those of 2.0 (lanes8/config.tcl), 3.0 (grade1500/config.tcl)
# and 3.1 (low_power/config.tcl). The scripts listed in ::grade_swap are read
# in place of 1.0's; every other flow script runs as it is.
array set ::grade_swap {
  flow/pdn.tcl lanes8/pdn.tcl
  flow/cts.tcl low_power/cts.tcl
}

rename source source_file

proc source {args} {
  set path [lindex $args end]
  if {[info exists ::grade_swap($path)]} {
    puts "stage: $path is read as $::grade_swap($path)"
    set path $::grade_swap($path)
  }
  uplevel 1 [list source_file {*}[lrange $args 0 end-1] $path]
  if {$path eq "flow/config.tcl"} {
    uplevel 1 [list source_file lanes8/config.tcl]
    uplevel 1 [list source_file grade1500/config.tcl]
    uplevel 1 [list source_file low_power/config.tcl]
  }
}

source $::env(STAGE_SCRIPT)
