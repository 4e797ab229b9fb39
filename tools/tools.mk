# ============================================================================
# tools.mk: tool commands for the make flow
# ============================================================================

GATESYN_VERSION := 0.19.0
LAYPNR_VERSION  := 0.25.0

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD    := gatesyn $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# laypnr takes OpenROAD's Tcl and adds commands of its own, which the hooks hold.
PNR_CMD    := laypnr -exit
FLOW_HOOKS := tools/hooks
