# ============================================================================
# cts.tcl: clock trees of release 3.1, built for power, and repair after them
# ============================================================================

# Read in place of flow/cts.tcl by low_power/stage.tcl. It differs from it in
# the settings of the tree's cells and sink groups and in an optional step
# that takes cells back down for power (::cts_power, low_power/config.tcl).

set ::flow_corners {slow fast}
source flow/setup.tcl
load_stage 3_place
run_hook cts_start

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Clock wires take M5's resistance, not the kit's average over all layers,
# which is nearly three times as high and deepens the tree for nothing.
set_wire_rc -clock -layer M5

# Skew is held to 30 ps, the port-register limit of sign-off, since the
# tree builder otherwise spends skew on timing.
set cluster_option [expr {$::cts_power(cluster_size) ne "" ? [list -sink_clustering_size $::cts_power(cluster_size)] : {}}]
clock_tree_synthesis -root_buf $::cts_power(root) -buf_list $::cts_power(buffers) \
  {*}$cluster_option -max_skew 30
set_propagated_clock [all_clocks]


# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
# Cells that placement and this repair made larger or faster than their
# slack needs are taken back down, keeping the margin given, before hold is
# repaired (empty: not done).
if {$::cts_power(recover_margin) ne ""} {
  repair_timing -recover_power 100 -setup_margin $::cts_power(recover_margin)
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $::reports/4_cts_skew.txt
set timing [open $::reports/4_cts_timing.txt w]
close $timing
foreach clock {clk_core clk_cfg} {
  report_checks -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 >> $::reports/4_cts_timing.txt
  report_checks -path_delay min -to [get_clocks $clock] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 >> $::reports/4_cts_timing.txt
}
report_worst_slack -max > $::reports/4_cts_summary.txt
report_worst_slack -min >> $::reports/4_cts_summary.txt
report_tns >> $::reports/4_cts_summary.txt

run_hook cts_end
save_stage 4_cts
