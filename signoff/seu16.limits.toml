# SEU16 sign-off limits, from the specification: the SEU built at 16 lanes
kind = "block"
kit = "asap7"

# Ceiling at twice the 38,000-cell estimate for 16 lanes, since synthesis
# settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode. Scan shift runs both clocks at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "ahb_hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets by edge, the same in every mode
[[timing.port]]
name = ["l2r_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["iss_*", "res_*", "bist_*", "scan_*", "test_mode", "core_rst_n"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ls_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Figures printed by the testbench's FIGURE lines
[[goal]]
figure = "bench_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_result_latency_cycles"
max = 10

[[goal]]
figure = "bench_bist_cycles"
max = 5000

# Outline fixed at RTL freeze: die 130.464 x 163.080 um, from 63% starting
# utilization at 1.25 aspect
[[goal]]
figure = "die_area_um2"
max = 21277
