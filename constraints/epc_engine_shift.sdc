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

# Scan chains, east edge, at 30% of the shift period. Chains 30 and 31 hold
# the clk_cfg flops, the others those of clk_core.
set core_chains {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set cfg_scan_in   [get_ports {scan_in[30] scan_in[31]}]
set cfg_scan_out  [get_ports {scan_out[30] scan_out[31]}]
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_input_delay  {*}$core_edge -max 3000 $core_scan_in
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_output_delay {*}$core_edge -max 3000 $core_scan_out
set_input_delay  {*}$cfg_edge  -min 0    $cfg_scan_in
set_input_delay  {*}$cfg_edge  -max 3000 $cfg_scan_in
set_output_delay {*}$cfg_edge  -min 0    $cfg_scan_out
set_output_delay {*}$cfg_edge  -max 3000 $cfg_scan_out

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
