# ==============================================================
# rsj.limits.toml: limits of the RSJ specification
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 96000                      # planned cells: 92,561 synthesized at 96 slots (first estimate 48,000 placed)

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times the virus power

[timing]
max_delay_ns = 1.111               # every crossing and asynchronous input within one core_clk period

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

[[timing.port]]
name      = ["pl0_*", "pl1_*", "pl2_*", "pl3_*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = ["hw0_*", "hw1_*", "hw2_*", "hw3_*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["desc_*", "cpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# --------------------------------------------------------------
# Power and IR drop
# --------------------------------------------------------------

[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw.fakeregfile_128x64 = 2.0

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# --------------------------------------------------------------
# Throughput
# --------------------------------------------------------------

[[goal]]
figure = "bench_rsp_beats_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_issues_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_completions_per_cycle"
min    = 1.0

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# 54% on the final layout: core 249.48 x 124.74 um in a die of 253.80 x 126.90 um
[[goal]]
figure = "die_area_um2"
max    = 32210
