# ============================================================================
# epc_engine_resets.toml: sign-off configuration of release 3.3
# ============================================================================

# 3.2 with the reset and status mends made from its spare cells. It keeps
# 3.1's clock, SRAM charge and bump map; its functional constraints add two
# exceptions to 3.0's, hence its own settings file. Its final netlist is
# proved against its own synthesized one.
include = ["signoff/epc_engine_resets.limits.toml", "signoff/epc_engine_resets.settings.toml",
           "signoff/epc_engine_grade1500.bumps.toml"]
design = "resets/design.json"

[vars]
build = "build/epc_engine_resets"
start = "build/epc_engine_spares/6_final.def"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# 3.2 kept
# ----------------------------------------------------------------------------
# A metal-only change: every cell of 3.2 stays in its place, the mends take
# spare cells, and only the nets that the edits touch are wired anew, on M2
# to M7 around 3.2's wiring, with vias onto the pins on M1. Every other net
# keeps its wiring on every layer.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
except = ["eco_*", "_024589_", "_024812_", "_035406_", "_049954_", "_049956_", "_049957_", "net11230", "net459", "net7726", "net8592", "net8593", "net8947", "spare_c28_tie0", "spare_c29_tie0", "spare_c35_tie0", "spare_c36_tie0", "spare_c69_tie0", "spare_c71_tie0"]
reason = "release 3.3 connects nine spare cells of 3.2 (resets/eco.csv); the 27 nets that its edits touch are wired anew: its 9 new eco_* nets, the low tie nets of the six clusters whose spares it takes, and 12 nets of 3.2 that gain or lose a pin; cells, places, clock tree and the wiring of every other net stay those of 3.2"

# ----------------------------------------------------------------------------
# Change bounds
# ----------------------------------------------------------------------------
# From the edits (runs/resets_eco.rst): no cell added, moved, removed or
# resized; 27 nets wired anew, 9 of them new and 6 of them tie nets of the
# clusters whose spares the edits take.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 27
max = 27
