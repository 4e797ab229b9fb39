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
