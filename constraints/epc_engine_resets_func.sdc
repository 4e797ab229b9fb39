# ============================================================================
# epc_engine_resets_func.sdc: functional mode constraints of release 3.3
# ============================================================================

# Those of 3.0 to 3.2, and two exceptions on the paths that the synchronized
# core reset takes to the stream readies and res_tvalid (specification,
# section 22).
source [file join [file dirname [info script]] epc_engine_grade1500_func.sdc]

# The bypass of the core reset synchronizer passes the pin only in test
# mode, which is held at 0 above, so its pin input cannot change its output
# here. The timer does not drop the arc by itself.
set_disable_timing -from B1 -to Y [get_cells {u_core_reset_sync.u_bypass}]

# The synchronized core reset rises at a clk_core edge only while the
# readies and the head's valid are held at 0 by that reset, so its rising
# edge never reaches the three ports, and it falls only through the
# synchronizer's asynchronous clear. The RTL asserts the first of these in
# each of the three units, in every bench run of the four-state simulator.
set_false_path -from [get_cells {u_core_reset_sync.stage2_q*}] -to [get_ports {pix_tready edge_tready res_tvalid}]
