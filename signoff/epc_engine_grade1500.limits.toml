# epc_engine_grade1500: the specification's limits for the eight-lane engine at 1.5 GHz
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the grade's estimate of about 55,000
# synthesized cells.
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode. Slow corner SS 0.63 V 100 C with 5% OCV; hold also at FF.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.666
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

# Outline at the starting utilization of 56%, width 1.5 times height, from
# the grade's own first synthesis; it must fit the die of the ten-lane
# engine, 246.24 x 164.16 um.
[[goal]]
figure = "die_area_um2"
max = 40423

# Workload power at the typical corner: the eight-lane engine's 67.7 mW at
# 1.4 GHz is 72.6 mW at 1.5 GHz, and the added stages may add 7%.
[[goal]]
figure = "power_mw"
max = 78.0
