# Tag bank partition: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 25,000 cells of one bank
cells = 50000

# 3% at 1.25 times the heavier workload is 2.4% at the workload, shared 0.4% bank and 2.0% top
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Targets stand at SS, 0.63 V, 100 C; macro power is the specification's estimate
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0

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

# Outline, fixed at RTL freeze: cells, taps and macros of the frozen bank (about 11,700 um2 at
# its routed database) at 53% of the core, with the 1.08 um core margin, within 2%
[[goal]]
figure = "die_area_um2"
min = 22300
max = 23200
