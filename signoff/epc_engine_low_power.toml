# ============================================================================
# epc_engine_low_power.toml: sign-off configuration of release 3.1
# ============================================================================

# The 1.5 GHz engine with its power recovered. It keeps 3.0's clock, SRAM
# charge and bump map, so it takes 3.0's settings and bumps files.
include = ["signoff/epc_engine_low_power.limits.toml", "signoff/epc_engine_grade1500.settings.toml",
           "signoff/epc_engine_grade1500.bumps.toml"]
design = "low_power/design.json"

[vars]
build = "build/epc_engine_low_power"
start = "build/epc_engine_grade1500/6_final.def"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Views kept from 3.0
# ----------------------------------------------------------------------------
# A chip exchanges 3.0's views for 3.1's with no other change: ports, pin
# shapes, pin order and outline stay those of 3.0's final layout. The supply
# pins and the bump map are compared by the LEF check of the own checks.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 is laid out anew in 3.0's outline with 3.0's pins, so that a chip exchanges the views without any other change"
