# ============================================================================
# config.tcl: settings of release 3.1, read after those of 1.0, 2.0 and 3.0
# ============================================================================

# 3.1 keeps 3.0's outline, regions, slices, grid, bump map and pins; the
# settings below change only how the clock tree and the repair stage are
# built (specification, section 20).

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Cells of the tree and the largest sink group of a leaf buffer (empty: the
# tree builder's own), as for 1.0 to 3.0; and the setup margin in ps kept
# when cells are taken back down for power after the tree (empty: not
# done; at 25 ps it saved 0.07 mW and left 0.8 ps of setup after routing,
# runs/, the power recovery record).
array set ::cts_power {
  root         BUFx12f_ASAP7_75t_L
  buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  cluster_size {}
  recover_margin {}
}
