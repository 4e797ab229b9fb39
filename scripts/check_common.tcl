# ============================================================================
# check_common.tcl: design loading and verdicts for target checks
# ============================================================================

source flow/config.tcl

set ::failures 0
set ::failure_kinds [dict create]

# Each kind of failure prints its first five cases and counts the rest.
proc fail {message {kind ""}} {
  incr ::failures
  if {$kind ne ""} {
    dict incr ::failure_kinds $kind
    if {[dict get $::failure_kinds $kind] > 5} return
  }
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

# A check that cannot read its inputs fails at once.
proc need_files {args} {
  foreach file $args {
    if {![file readable $file]} {
      puts "FAIL: cannot read $file"
      puts "CHECK FAIL"
      exit 1
    }
  }
}

proc load_def {def} {
  need_files $def
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $def
  set ::block [ord::get_db_block]
  set ::dbu   [$::block getDbUnitsPerMicron]
}

proc um {value} { expr {$value / double($::dbu)} }

# Fill, decap and tap cells hold no logic and are not counted as cells.
proc is_physical {master} {
  regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]
}

proc verdict {} {
  dict for {kind count} $::failure_kinds {
    if {$count > 5} { puts "FAIL: [expr {$count - 5}] more of kind $kind" }
  }
  if {$::failures} {
    puts "CHECK FAIL ($::failures)"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}
