# Tag bank partition
include = "signoff/tag_bank.limits.toml"
design = "designs/tag_bank.json"
patience = 4

# Power and IR drop on the heavier workload, MBIST on every macro from the start bit to done. Set
# the variables with -D to measure the other workload, full-rate lookups.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/tag_bank/1_synth.v"
odb = "build/tag_bank/6_final.odb"
gds = "build/tag_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tag_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tag_bank.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tag_bank.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tag_bank.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

# Lockup latches at both ends of each scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches that the scan stitch puts at both ends of each chain, on the scan path alone"

# Test mode port without a load in the bank
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the bank has no reset synchronizer or clock mux for test mode to bypass, since its reset comes synchronized from the slice; the port keeps the bank's scan interface the same as the plan's"

# Port budgets of the partition: the slice's request bus takes about 600 ps to the farthest bank,
# and a result needs about 500 ps to reach the merge register at the spine's centre
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[vars]
power_run = "test=mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"
