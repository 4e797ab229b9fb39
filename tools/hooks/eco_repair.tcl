# ============================================================================
# eco_repair.tcl: laypnr repair on the routed database
# ============================================================================

# Repair on extracted wires, routed again after each round; the margins are
# those of the routed-database stage.
repair_routed_timing -setup_margin 15 -hold_margin 12 -extract_args $extraction
