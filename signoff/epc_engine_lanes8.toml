# ============================================================================
# epc_engine_lanes8.toml: sign-off configuration of release 2.0
# ============================================================================

# The engine of 1.1 at eight lanes, in its own outline and with its own bump
# map; the settings of 1.0 and 1.1 are shared.
include = ["signoff/epc_engine_lanes8.limits.toml", "signoff/epc_engine.common.toml",
           "signoff/epc_engine_lanes8.bumps.toml"]
design = "lanes8/design.json"

[vars]
build = "build/epc_engine_lanes8"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline of 2.0 followed from its first synthesis at 56% and is fixed at
# 238.95 x 159.30 um (specification, section 18.2), so the die goal comes
# down from the limits' 38,450 um2 to it.
[[goal]]
figure = "die_area_um2"
max = 38065
