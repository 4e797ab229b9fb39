# epc_engine_lanes8: the specification's limits for the eight-lane engine
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the eight-lane estimate of about 65,000
# placed cells.
cells = 130000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode. Slow corner SS 0.63 V 100 C with 5% OCV; hold also at FF.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets in mode func. A stream's ready signal takes its interface's budget.
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Sustained throughput on the testbench's layout clip, as a share of peak.
[[goal]]
figure = "bench_sustained_pct"
min = 55

# Eighteen 256x64 SRAM macros.
[[goal]]
figure = "macro_area_um2"
min = 12300

# Outline at the starting utilization of 56%, width 1.5 times height: the
# eight-lane netlist and the macros give a die of about 238.95 x 159.30 um
# (38,065 um2); the cap leaves 1% for synthesis.
[[goal]]
figure = "die_area_um2"
max = 38450

# Workload power at the typical corner no higher than the ten-lane engine's
# 71.1 mW, with the same SRAM allowance.
[[goal]]
figure = "power_mw"
max = 71.1
