# ============================================================================
# views_model.tcl: laypnr settings for the timing models
# ============================================================================

# Inputs of one gate that share a net are timed one at a time, as sign-off
# and the integrator's timer do. Timed as switching together, they made
# AO32 and AO331 gates up to 15 ps faster at SS, and the model's hold at
# cfg_wdata read up to 15.65 ps more pessimistic than the netlist's.
set_joint_inputs 0
