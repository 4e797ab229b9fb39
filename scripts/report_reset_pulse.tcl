# ============================================================================
# report_reset_pulse.tcl: the shortest reset pulse after which the ports
# that a reset gates stay low, at one corner
# ============================================================================

# Reads the final database of the build with one corner's Liberty (named by
# RESET_CORNER: slow, typical or fast), its SPEF (RESET_SPEF) and the
# functional constraints, with propagated clocks. For rst_core_n with
# pix_tready, edge_tready and res_tvalid, and rst_cfg_n with cfg_ack, it
# reports in ps from the pin's edge:
#
#   gate_fall  latest fall through the pin's own gate (the pin falling)
#   gate_rise  earliest rise through the pin's own gate (the pin rising)
#   sync_fall  latest fall through the reset synchronizer's asynchronous
#              clear, timed with the clear arcs enabled
#   gap        sync_fall - gate_rise: after a pulse at least this long the
#              port stays low from the pin's fall until the synchronized
#              reset releases it; a shorter one lets it rise again between
#
# The sign-off's timer leaves the clear arcs out, and the constraints hold no
# hold check on the pin; both are changed in this session only. Writes
# reports/reset_pulse_CORNER.txt; exits 1 on a missing path or input.

set_thread_count $::env(THREADS)
set corner $::env(RESET_CORNER)
set libraries {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST}
if {![dict exists $libraries $corner]} {
  puts "FAIL: RESET_CORNER $corner is not slow, typical or fast"
  exit 1
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
foreach file [list $results/6_final.odb $::env(RESET_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# One corner's Liberty alone, as the views are written.
foreach lib [concat $::env([dict get $libraries $corner]) $::env(LIB_MACROS)] {
  read_liberty $lib
}
read_db $results/6_final.odb
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)
# The timer settings of the views, as sign-off times (flow/views.tcl).
if {[info exists ::env(VIEW_HOOK)]} { source [file join $::env(FLOW_HOOKS) $::env(VIEW_HOOK)] }

# Each reset pin, its synchronizer's output flop and the ports that it
# gates: the core reset's stream readies and res_tvalid, the register
# reset's cfg_ack.
set resets {
  rst_core_n {u_core_reset_sync.stage2_q$_DFF_PN0_} {pix_tready edge_tready res_tvalid}
  rst_cfg_n  {u_cfg_reset_sync.stage2_q$_DFF_PN0_}  {cfg_ack}
}

# The earliest rise needs a min-delay check on each pin, which the
# constraints waive; a bound of 0 makes every path a checked one.
foreach {name flop ports} $resets {
  set sync_out [get_pins -quiet [string cat $flop /QN]]
  if {[llength [get_ports -quiet $name]] != 1 || [llength $sync_out] != 1} {
    puts "FAIL: $name or its synchronizer's output flop $flop is not found"
    exit 1
  }
  unset_path_exceptions -hold -from [get_ports $name]
  foreach port $ports {
    set_min_delay 0 -from [get_ports $name] -to [get_ports $port]
  }
}

# Arrival of a path at its end. The pin's edge is at 0, and the constraints'
# driving cell is part of the path, as in the sign-off's figures.
proc path_delay {paths what} {
  if {[llength $paths] == 0} {
    puts "FAIL: no path for $what"
    exit 1
  }
  set points [get_property [lindex $paths 0] points]
  return [get_property [lindex $points end] arrival]
}

set figures [dict create]
foreach {name flop ports} $resets {
  set pin [get_ports $name]
  foreach port $ports {
    set out [get_ports $port]
    dict set figures $port gate_fall [path_delay \
      [find_timing_paths -path_delay max -fall_from $pin -fall_to $out] "$port gate_fall"]
    dict set figures $port gate_rise [path_delay \
      [find_timing_paths -path_delay min -rise_from $pin -rise_to $out] "$port gate_rise"]
  }
}

# A synchronizer's clear drives its output: with the arcs in, the pin's
# fall reaches the ports through that flop too.
set sta_preset_clear_arcs_enabled 1
foreach {name flop ports} $resets {
  set pin [get_ports $name]
  set sync_out [get_pins [string cat $flop /QN]]
  foreach port $ports {
    set out [get_ports $port]
    dict set figures $port sync_fall [path_delay \
      [find_timing_paths -path_delay max -fall_from $pin -through $sync_out -fall_to $out] "$port sync_fall"]
  }
}

set report [file join $reports reset_pulse_$corner.txt]
set channel [open $report w]
puts $channel "# reset pins to the ports that they gate, $corner corner, ps (scripts/report_reset_pulse.tcl)"
puts $channel [format "%-12s %-12s %9s %9s %9s %9s" pin port gate_fall gate_rise sync_fall gap]
foreach {name flop ports} $resets {
 foreach port $ports {
  set fall [dict get $figures $port gate_fall]
  set rise [dict get $figures $port gate_rise]
  set sync [dict get $figures $port sync_fall]
  puts $channel [format "%-12s %-12s %9.1f %9.1f %9.1f %9.1f" $name $port $fall $rise $sync [expr {$sync - $rise}]]
 }
}
close $channel
puts "reset_pulse: wrote $report"
exit
