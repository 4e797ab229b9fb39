# ============================================================================
# epc_engine_grade1500.toml: sign-off configuration of release 3.0
# ============================================================================

# The eight-lane engine at 1.5 GHz, in its own outline, with its own
# settings (functional constraints at 666 ps, SRAM charge) and bump map.
include = ["signoff/epc_engine_grade1500.limits.toml", "signoff/epc_engine_grade1500.settings.toml",
           "signoff/epc_engine_grade1500.bumps.toml"]
design = "grade1500/design.json"

[vars]
build = "build/epc_engine_grade1500"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline of 3.0 followed from its first synthesis at 56% and is fixed
# at 239.760 x 159.840 um (specification, section 19.2), so the die goal
# comes down from the limits' 40,423 um2 to it.
[[goal]]
figure = "die_area_um2"
max = 38324
