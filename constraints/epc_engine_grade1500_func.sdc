# ============================================================================
# epc_engine_grade1500_func.sdc: functional mode constraints of release 3.0
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 666  [get_ports clk_core]
create_clock -name clk_cfg  -period 4000 [get_ports clk_cfg]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift and the reset synchronizer bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] epc_engine_ports.sdc]

# The scan ports carry no data in functional operation. They take the budget
# of the west streams, which keeps the last flops of the chains near their
# ports; shift mode times them in earnest. Chains 30 and 31 hold the clk_cfg
# flops, the others those of clk_core.
set core_chains {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set cfg_scan_in   [get_ports {scan_in[30] scan_in[31]}]
set cfg_scan_out  [get_ports {scan_out[30] scan_out[31]}]
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_input_delay  {*}$core_edge -max 290 $core_scan_in
set_output_delay {*}$core_edge -min 0   $core_scan_out
set_output_delay {*}$core_edge -max 290 $core_scan_out
set_input_delay  {*}$cfg_edge  -min 0   $cfg_scan_in
set_input_delay  {*}$cfg_edge  -max 290 $cfg_scan_in
set_output_delay {*}$cfg_edge  -min 0   $cfg_scan_out
set_output_delay {*}$cfg_edge  -max 290 $cfg_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset asserts asynchronously and releases through its own two-flop
# synchronizer, so only its spread across the domain is bounded, to one period.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is not checked on an asynchronous reset input.
set_false_path -hold -from [get_ports rst_core_n]
# The register reset is bounded to one clk_cfg period for the same reason.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Hold is not checked on an asynchronous reset input.
set_false_path -hold -from [get_ports rst_cfg_n]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Every crossing is a toggle through a two-flop synchronizer, with its data held
# until the acknowledge returns. The bound of one clk_core period keeps data
# and toggle within the synchronizer's settling time.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Launch and capture clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The status copy and its toggle take the same bound towards the register side.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Launch and capture clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
