# ============================================================================
# epc_engine_spares.toml: sign-off configuration of release 3.2
# ============================================================================

# 3.1 with spare cells for metal-only changes. It keeps 3.1's clock, SRAM
# charge and bump map, so it takes 3.0's settings and bumps files, as 3.1
# does, and proves its final netlist against 3.1's synthesized one.
include = ["signoff/epc_engine_spares.limits.toml", "signoff/epc_engine_grade1500.settings.toml",
           "signoff/epc_engine_grade1500.bumps.toml"]
design = "spares/design.json"

[vars]
build = "build/epc_engine_spares"
start = "build/epc_engine_low_power/6_final.def"

[files]
synth = "build/epc_engine_low_power/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# 3.1 kept
# ----------------------------------------------------------------------------
# Every cell and wire of 3.1 stays: the spares go into free sites and their
# tie nets are routed around 3.1's wiring, so a later change needs metal and
# via masks alone.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
except = ["spare_*"]
reason = "release 3.2 adds spare cells and their tie nets, all named spare_*, to 3.1's routed layout: the spare flops and clock gates are new registers and clock sinks on their tie nets, and the tie nets are new wires on M2 and M3; nothing else of 3.1 may change"

# ----------------------------------------------------------------------------
# Change bounds
# ----------------------------------------------------------------------------
# From the spare list of the insertion stage (runs/spares_stage.rst): 1782
# cells in 85 clusters (ties included: 85 TIELOx1, 85 TIEHIx1); the 85 low
# tie nets are the only wired nets, the high ones having a driver alone.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 1782
max = 1782

[[goal]]
figure = "nets_rerouted"
min = 85
max = 85
