# ============================================================================
# route.tcl: global and detailed routing on M2 to M7
# ============================================================================

set ::flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]
run_hook route_start

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::route(signal) 0.25
global_route -congestion_iterations 50 \
  -congestion_report_file $::reports/5_1_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
lassign [split $::route(signal) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::reports/5_1_route_drc.rpt
# Fill and decap cells of every flavour, since each row segment takes the
# implant of its neighbours.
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
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
set timing [open $::reports/5_1_route_timing.txt w]
close $timing
foreach clock {clk_core clk_cfg} {
  report_checks -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 >> $::reports/5_1_route_timing.txt
  report_checks -path_delay min -to [get_clocks $clock] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 >> $::reports/5_1_route_timing.txt
}
report_worst_slack -max > $::reports/5_1_route_summary.txt
report_worst_slack -min >> $::reports/5_1_route_summary.txt
report_tns >> $::reports/5_1_route_summary.txt

run_hook route_end
save_stage 5_1_route
