# ============================================================================
# place.tcl: slices, global and detailed placement, scan chains
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
load_stage 2_floorplan
run_hook place_start

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
source flow/slices.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The first pass places the flops for stitching; the chains then follow the
# placement and the second pass starts from it.
global_placement -density $::place(density)
scan_stitch
global_placement -density $::place(density) -timing_driven -incremental

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
# Every port gets a buffer of its own next to its pin. Setup is repaired here
# already: res_tvalid follows rst_core_n from the west edge to the east one,
# and missed its 354 ps by 63 ps without it.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement

# Legalization moves cells by up to 18 um and left the crossbar path 2 ps
# short at 10 lanes, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set timing [open $::reports/3_place_timing.txt w]
close $timing
foreach clock {clk_core clk_cfg} {
  report_checks -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew cap fanout} >> $::reports/3_place_timing.txt
}

set summary [open $::reports/3_place_summary.txt w]
foreach clock {clk_core clk_cfg} {
  set worst [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 1]
  set failing [find_timing_paths -path_delay max -to [get_clocks $clock] -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
  puts $summary [format "%-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
    $clock [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $summary [format "cells %d, SLVT %.1f%%, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

run_hook place_end
save_stage 3_place
