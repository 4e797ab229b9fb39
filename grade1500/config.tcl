# ============================================================================
# config.tcl: settings of release 3.0, read after those of 1.0 and 2.0
# ============================================================================

# The regions, slices, grid and bump map of 2.0 hold for 3.0 in its own
# outline; the own checks read 1.0's utilization, aspect, halos, taps, pins,
# layers and scan settings, which hold unchanged.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline followed from 3.0's first synthesis (53,089 cells, 8,205.3 um2,
# with the macros 20,845.6 um2) at 56% and is fixed (specification, section
# 19.2).
set ::fp(core_size)       {236.520 157.680}
