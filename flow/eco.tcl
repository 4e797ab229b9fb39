# ============================================================================
# eco.tcl: timing repair on the routed database
# ============================================================================

set ::flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 5_1_route
set_propagated_clock [all_clocks]
run_hook eco_start

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The block keeps 15 ps of setup at the slow corner and 10 ps of hold at
# the fast one (specification, section 11). This extraction reads setup a
# few ps worse than sign-off and hold about the same, so hold is aimed 2 ps
# higher.
set extraction [list -ext_model_file $::platform/rcx_patterns.rules]
remove_fillers

# The place-and-route tool repairs and routes again in rounds with its own
# command, which the stage's repair hook holds.
run_hook eco_repair

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
drt::check_drc -output_file $::reports/5_route_drc.rpt
extract_parasitics -for_timing {*}$extraction
set timing [open $::reports/5_route_timing.txt w]
close $timing
foreach clock {clk_core clk_cfg} {
  report_checks -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 >> $::reports/5_route_timing.txt
  report_checks -path_delay min -to [get_clocks $clock] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 >> $::reports/5_route_timing.txt
}
report_worst_slack -max > $::reports/5_route_summary.txt
report_worst_slack -min >> $::reports/5_route_summary.txt
report_tns >> $::reports/5_route_summary.txt

run_hook eco_end
save_stage 5_route
