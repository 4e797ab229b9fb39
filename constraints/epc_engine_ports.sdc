# ============================================================================
# epc_engine_ports.sdc: port drivers, loads and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Every neighbour, the clock source included, drives the block from a BUFx4
# at its own edge and presents about one gate and 10 um of wire (4 fF) at
# each output. The cell is named without its library, so the same line holds
# at every corner.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]

# Pixel and edge streams, west edge
set west_inputs  [get_ports {pix_tdata* pix_tvalid pix_tlast edge_tdata* edge_tvalid edge_tlast}]
set west_outputs [get_ports {pix_tready edge_tready}]
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_input_delay  {*}$core_edge -max 290 $west_inputs
set_output_delay {*}$core_edge -min 0   $west_outputs
set_output_delay {*}$core_edge -max 290 $west_outputs

# Result stream, east edge
set_input_delay  {*}$core_edge -min 0   [get_ports res_tready]
set_input_delay  {*}$core_edge -max 360 [get_ports res_tready]
set_output_delay {*}$core_edge -min 0   [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core_edge -max 360 [get_ports {res_tdata* res_tvalid res_tlast}]

# Pass-through bus, south to north
set_input_delay  {*}$core_edge -min 0   [get_ports pt_in*]
set_input_delay  {*}$core_edge -max 320 [get_ports pt_in*]
set_output_delay {*}$core_edge -min 0   [get_ports pt_out*]
set_output_delay {*}$core_edge -max 320 [get_ports pt_out*]

# Register port, east edge
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay  {*}$cfg_edge -min 0    $cfg_inputs
set_input_delay  {*}$cfg_edge -max 1600 $cfg_inputs
set_output_delay {*}$cfg_edge -min 0    $cfg_outputs
set_output_delay {*}$cfg_edge -max 1600 $cfg_outputs
