# Cache slice top level
include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice.bumps.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/llc_slice/1_synth.v"
odb = "build/llc_slice/6_final.odb"
gds = "build/llc_slice/6_final.gds"

[[macro]]
name = "tag_bank"
lef = "build/tag_bank/views/tag_bank.lef"
gds = "build/tag_bank/views/tag_bank.gds"
lib = { slow = "build/tag_bank/views/tag_bank_SS.lib", typical = "build/tag_bank/views/tag_bank_TT.lib", fast = "build/tag_bank/views/tag_bank_FF.lib" }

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
sdc = ["constraints/llc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/llc_slice.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/llc_slice.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

# Lockup latches where a slice chain passes from pclk to clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches that the scan stitch puts where a chain passes from pclk to clk flops, on the scan path alone"

# Scan ports outside shift take the tester's budget, 30% of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
