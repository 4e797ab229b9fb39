# ============================================================================
# config.tcl: settings of release 2.0, read after those of 1.0
# ============================================================================

# The own checks read 1.0's utilization, aspect, halos, taps, pins, layers
# and scan settings, which hold for 2.0 unchanged.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline followed from 2.0's first synthesis (51,964 cells, 20,750.6 um2
# with the macros) at 56% and is fixed (specification, section 18.2).
set ::fp(core_size)       {235.710 157.140}
set ::fp(west_strip)      29.0
