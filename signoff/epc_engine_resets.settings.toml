# ============================================================================
# epc_engine_resets.settings.toml: sign-off settings of release 3.3
# ============================================================================

# Those of 3.0 (epc_engine_grade1500.settings.toml), with mode func bound to
# 3.3's functional constraints, which add two exceptions to 3.0's. An
# include cannot override a mode, so 3.3 has this file in their place.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/epc_engine_resets_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/epc_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Neighbours drive every input from a BUFx4 and load every output with 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The scan ports carry no data in functional operation and take the budget
# of the west streams.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.29]
output_ns = [0.0, 0.29]

# Shift mode keeps at least the functional budgets at every port.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.29]
output_ns = [0.0, 0.29]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
          "edge_tdata[62]"]
reason = "no register is wider than 16 bits, so the upper write data is ignored, and bit 62 of a descriptor is replaced by edge_tlast where it is stored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and releases through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in test mode the reset ports bypass the synchronizers and drive each domain directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge.request_q", "u_cfg_bridge.core_acknowledge_q",
          "u_cfg_bridge.publish_q", "u_cfg_bridge.status_acknowledge_q"]
reason = "update and status toggles of the register bridge, each through an epc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.transfer_q"]
reason = "the transfer image stays still until the core acknowledges the update toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.publish_flags_q", "u_cfg_bridge.publish_records_q",
          "u_cfg_bridge.publish_tiles_q", "u_cfg_bridge.publish_stalls_q"]
reason = "the status copy stays still until the register side acknowledges the publish toggle"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
# An active bank SRAM draws 1.53 to 1.60 mW by its Liberty on the workload at
# 1.5 GHz (instance table of the grade's first whole sign-off), because its
# clock is gated whenever it is not read. The specification takes each
# active SRAM at 3.21 mW at 1.5 GHz, the requirements' 3 mW scaled with the
# clock, so every SRAM instance gets 1.69 mW more (the lowest active bank
# then at 3.22 mW).
macro_mw.fakeram_256x64 = 1.69
