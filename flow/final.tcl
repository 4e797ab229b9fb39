# ============================================================================
# final.tcl: row fill, antenna check and final database
# ============================================================================

set ::flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 5_route
set_propagated_clock [all_clocks]
run_hook final_start

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The router's stage fills the rows already. Gaps left by any later change
# take plain fillers only, because decap cells placed over finished wiring
# can break spacing to it.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement -prefix FINAL_FILL_ $fillers
global_connect
check_placement -verbose -report_file_name $::reports/6_final_placement.rpt

# The drawn-rule check wants every site of every row covered.
set spans [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set open_rows 0
set open_um 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  set reach [$box xMin]
  if {[dict exists $spans [$box yMin]]} {
    foreach span [lsort -integer -index 0 [dict get $spans [$box yMin]]] {
      lassign $span x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
      set x0 [expr {max($x0, $reach)}]
      set x1 [expr {min($x1, [$box xMax])}]
      if {$x1 > $x0} {
        incr covered [expr {$x1 - $x0}]
        set reach $x1
      }
    }
  }
  set gap [expr {[$box dx] - $covered}]
  if {$gap > 0} {
    incr open_rows
    set open_um [expr {$open_um + double($gap) / $dbu}]
  }
}
if {$open_rows} {
  error [format "final: %d rows keep %.3f um of empty sites after fill" $open_rows $open_um]
}
puts "final: [llength [$block getRows]] rows filled"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF carries no antenna rules and the library has no diode, so
# the check must come out clean and a violation stops the flow.
set antennas [check_antennas -report_file $::reports/6_final_antenna.rpt]
if {$antennas} {
  error "final: $antennas antenna violations, and the kit has no diode to repair them"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Saved ahead of extraction, which drops the router's patches.
run_hook final_end
save_stage 6_final

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::results/6_final.spef
read_spef $::results/6_final.spef

set timing [open $::reports/6_final_timing.txt w]
close $timing
foreach clock {clk_core clk_cfg} {
  report_checks -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 >> $::reports/6_final_timing.txt
  report_checks -path_delay min -to [get_clocks $clock] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 >> $::reports/6_final_timing.txt
}

# Cells as sign-off counts them: no fill, decap or tap; taps still take area.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $::reports/6_final_summary.txt w]
puts $summary [format "setup WNS %8.2f ps  TNS %10.2f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold  WNS %8.2f ps  TNS %10.2f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [format "cells %d, SLVT %d (%.1f%%), cell area %.1f um2, taps %.1f um2, macros %.1f um2" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $cell_area $tap_area $macro_area]
puts $summary [format "core %.1f um2, utilization %.1f%%" $core_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis;
# the values are those of the extraction rules. Each bump of the floorplan's
# map feeds its rail over its 16 um pad at the slow corner's 0.63 V.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  set supply  [expr {$net eq "VDD" ? 0.63 : 0.0}]
  set sources $::reports/6_final_${net}_sources.csv
  set channel [open $::reports/bumps.txt]
  set output  [open $sources w]
  while {[gets $channel line] >= 0} {
    lassign $line name x y
    if {$name eq $net} { puts $output "$x, $y, 16, $supply" }
  }
  close $channel
  close $output

  set voltages $::reports/6_final_${net}_voltage.csv
  analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $voltages \
    -error_file $::reports/6_final_${net}_grid.rpt
  set worst 0.0
  set channel [open $voltages]
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} continue
    set worst [expr {max($worst, abs($voltage - $supply))}]
  }
  close $channel
  puts $summary [format "%s static drop %.2f mV (%.2f%% of 0.63 V), estimate" $net \
    [expr {1000 * $worst}] [expr {100 * $worst / 0.63}]]
}
close $summary

set channel [open $::reports/6_final_summary.txt]
puts [read $channel]
close $channel
