# ============================================================================
# epc_engine_eco.toml: sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/epc_engine.limits.toml", "signoff/epc_engine.common.toml",
           "signoff/epc_engine.bumps.toml"]
design = "eco/design.json"

# Release 1.1 is built from the final database of 1.0 in a folder of its own.
[vars]
build = "build/epc_engine_eco"
start = "build/epc_engine/6_final.def"

# The resynthesized RTL of 1.1 is the reference of the equiv check.
[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
[frozen]
start = "$start"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]

# The change adds 28 registers and rewires 18, and every new flop joins the
# end of a clk_core chain, so these keep their names but not their logic:
# - new registers, with their clock connections: edge_last through the site
#   store, its head, the eleven fit stages and the record;
# - changed registers: the record queue's bit 63 and its head, which carry
#   edge_last, and read data bits 0 and 1, which read the new ID;
# - the scan outputs of the twelve chains that the new flops lengthen.
except = [
  "u_site_generator.site_memory[*][64]*",
  "u_site_generator.site_head_q[64]*",
  "u_edge_fit.stage_tag_q[*][35]*",
  "u_edge_fit.record_q[63]*",
  "u_result_packer.queue_q[*][63]*",
  "u_result_packer.head_data_q[63]*",
  "u_regs.rdata_q[0]*",
  "u_regs.rdata_q[1]*",
  "scan_out[1]", "scan_out[2]", "scan_out[11]", "scan_out[12]", "scan_out[13]",
  "scan_out[16]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[22]",
  "scan_out[24]", "scan_out[28]",
]
reason = "release 1.1 adds edge_last (28 new registers clocked from their sibling bits' gates), changes the ID read and the record queue's bit 63 (18 registers), and appends each new flop to a clk_core chain, which moves twelve scan outputs"

# ----------------------------------------------------------------------------
# Change bounds
# ----------------------------------------------------------------------------
# Derived from the four parts of the change in the run record of release 1.1:
# the logic difference (71 cone cells, 28 registers and 144 taps; 405 nets),
# two nets for each new scan flop (56), the new registers' clock connections
# (28) and the hold allowance of the edited database before repair (none).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 243

[[goal]]
figure = "nets_rerouted"
max = 489
