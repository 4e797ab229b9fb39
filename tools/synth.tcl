# ============================================================================
# synth.tcl: gatesyn synthesis at the slow corner
# ============================================================================

set top     $::env(DESIGN_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, since the first file sets the time unit (ps).
read_liberty {*}$::env(LIB_SLOW)
read_liberty {*}$::env(LIB_MACROS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# DFFHQx4 has no scan twin, and scan cells are swapped in after the floorplan.
set_dont_use [list {*}$::env(DONT_USE) DFFHQx4* DFFLQx4* SDF*]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set includes [lmap folder $::env(RTL_INCLUDE) {list -include $folder}]
read_rtl -top $top -parameter LANES=$::env(LANES) {*}[concat {*}$includes] {*}$::env(RTL_FILES)
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
set_clock_gating -cells $::env(CLOCK_GATE_CELL)
# A release may let more registers share one gate, behind which layout then
# builds a tree (low_power/low_power.mk); unset, gatesyn decides by cost.
if {[info exists ::env(CLOCK_GATE_MAX_BITS)] && $::env(CLOCK_GATE_MAX_BITS) ne ""} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -max_bits $::env(CLOCK_GATE_MAX_BITS)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Constraints for synthesis alone, where a release gives them: gatesyn keeps
# no margin of its own for what layout loses.
if {[info exists ::env(SYNTH_EXTRA_SDC)] && $::env(SYNTH_EXTRA_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_EXTRA_SDC)
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The stages and hints guide eqcheck through the clock gates and kept registers.
set hints [file join [file dirname $netlist] synth_hints]
synthesize -effort $::env(SYNTH_EFFORT) -stages $hints
write_hints $hints
report_results
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_checks -path_count 20 > $reports/timing.rpt
report_wns -max > $reports/wns.rpt
write_netlist $netlist

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Buffers and ties are left out of the logic count, as sign-off counts it.
set counts [dict create cells 0 logic 0 registers 0 clock_gates 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
report_cell_usage -flat > $reports/cells_flat.rpt
set channel [open $reports/cells_flat.rpt]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$} $line -> number area cell] || $cell eq "cells"} continue
  dict incr counts cells $number
  if {[string match fakeram* $cell]} {
    dict incr counts macros $number
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![string match BUF* $cell] && ![string match TIE* $cell]} { dict incr counts logic $number }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { dict incr counts registers $number }
  if {[string match ICG* $cell]} { dict incr counts clock_gates $number }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $cell]} { dict incr counts slvt $number }
}
close $channel
set summary [open $reports/counts.rpt w]
dict for {name value} $counts { puts $summary [format "%-12s %d" $name $value] }
puts $summary [format "%-12s %.1f" cell_area $cell_area]
puts $summary [format "%-12s %.1f" macro_area $macro_area]
puts $summary [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells] - [dict get $counts macros])}]]
close $summary
set channel [open $reports/counts.rpt]
puts [read $channel]
close $channel
