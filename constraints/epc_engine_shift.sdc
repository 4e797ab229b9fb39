# ============================================================================
# epc_engine_shift.sdc: scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flop shifts, and the reset synchronizers are bypassed by the reset ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] epc_engine_ports.sdc]

# Scan chains, east edge. Chains of either clock sit on these ports, so each
# port is timed against both clocks at 30% of the shift period.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_edge -min 0    $scan_inputs
set_input_delay  {*}$core_edge -max 3000 $scan_inputs
set_input_delay  {*}$cfg_edge  -min 0    -add_delay $scan_inputs
set_input_delay  {*}$cfg_edge  -max 3000 -add_delay $scan_inputs
set_output_delay {*}$core_edge -min 0    $scan_outputs
set_output_delay {*}$core_edge -max 3000 $scan_outputs
set_output_delay {*}$cfg_edge  -min 0    -add_delay $scan_outputs
set_output_delay {*}$cfg_edge  -max 3000 -add_delay $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# In test mode the reset ports drive the domains directly, bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Hold is not checked on an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The two clocks stay unrelated in test, and each crossing is bounded to one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Launch and capture clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The same bound holds towards the register side.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Launch and capture clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
