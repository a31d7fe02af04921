# Slice top level: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 16,000 cells of the top's own logic
cells = 32000

# 3% at 1.25 times the heavier workload is 2.4% at the workload, shared 0.4% bank and 2.0% top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Targets stand at SS, 0.63 V, 100 C
[power]
corner = "SS"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name = ["req_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["rsp_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["link_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.318]
output_ns = [0.0, 0.318]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Tester budget for every other port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the workload run: lookups to distinct banks, then to one bank
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_same_bank_lookups_per_kcycle"
min = 500

# MBIST through the TAP on all 56 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 40000

# Outline: two rows of four banks of the 53% outline, channels of at most 12 um, the spine and the
# south and north strips
[[goal]]
figure = "die_area_um2"
max = 262000
