# epc_engine_reset_paths: the specification's limits for the 1.5 GHz engine with its reset paths timed
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the estimate of about 55,000
# synthesized cells (3.0 synthesized 53,657).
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

# The outline of the 1.5 GHz engine, 239.760 x 159.840 um, fixed at its
# RTL freeze and kept, so a chip exchanges the views without change.
[[goal]]
figure = "die_area_um2"
max = 38324

# Workload power at the typical corner, each SRAM charged as for the 1.5 GHz
# engine: the limit of the engine with its power recovered, which the mends,
# a few gates, must not raise above.
[[goal]]
figure = "power_mw"
max = 73.0
