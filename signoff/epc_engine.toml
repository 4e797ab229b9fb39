# ============================================================================
# epc_engine.toml: sign-off configuration of the engine
# ============================================================================

include = ["signoff/epc_engine.limits.toml", "signoff/epc_engine.common.toml",
           "signoff/epc_engine.bumps.toml"]
design = "design.json"

# The flow's build folder; a trial build is judged with -D build=FOLDER.
[vars]
build = "build/epc_engine"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

