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

# APB inputs without a load
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "APB access is word-aligned, so the two low address bits are not decoded, and the one writable register takes pwdata bits 31, 10 to 8 and 6 to 0 (the register map in the interface specification)"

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
