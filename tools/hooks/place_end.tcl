# ============================================================================
# place_end.tcl: laypnr report of failing paths after placement
# ============================================================================

report_failing_paths -format tsv -file $::reports/3_place_failing.tsv
