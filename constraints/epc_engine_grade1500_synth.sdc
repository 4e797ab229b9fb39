# ============================================================================
# epc_engine_grade1500_synth.sdc: constraints of release 3.0 for synthesis
# ============================================================================

# Read by synthesis alone, after the functional constraints; layout and
# sign-off time with those alone.

# The routed trial of 2.0's RTL at 666 ps lost 25 to 45 ps on register paths
# to the clock tree and wires that synthesis does not see, so synthesis
# times with a late derate of 10% in place of 5%.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# The core reset reaches pix_tready, edge_tready and res_tvalid through one
# gate each, so that the streams stop as the reset pin asserts. Layout and
# sign-off time these paths under the reset's bound of one period. Synthesis
# adds the clock tree's depth to them and then builds the whole clock as if
# it were 50 to 63 ps longer (its note on the latest path named them in
# every synthesis of 1.0, 1.1, 2.0 and 3.0), so it leaves them out.
set_false_path -from [get_ports rst_core_n] -to [get_ports {pix_tready edge_tready res_tvalid}]
