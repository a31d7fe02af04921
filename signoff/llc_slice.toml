# Cache slice top level
include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice.bumps.toml"]
design = "design.json"
patience = 8

# Power and IR drop on the heavier workload, MBIST on every macro from the start bit to done. Set
# the variables with -D to measure the other workload, full-rate lookups.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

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

# Hold the scan inputs at 0 as well. The RTL wires them to the banks' scan inputs, which the layout
# takes through AND gates with scan_en, so both give the banks 0 in functional mode.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, with each bank's scan input gated by scan_en"

# Status bits from clk into the APB registers, each through a two-flop synchronizer
# (specification, section Top units)
[[crossing]]
scheme = "synchroniser"
from = ["accept_enable_reg", "inject_ack_reg", "mbist_running_reg", "snapshot_ack_reg"]
to = ["u_apb_registers.u_status_sync.metastable*"]
reason = "status levels from clk, each through its own two-flop synchronizer in pclk; no bit is combined with another before it is synchronized"

# Request levels of the snapshot and injection handshakes from pclk into clk
# (specification, section Top units)
[[crossing]]
scheme = "synchroniser"
from = ["inject_request_reg", "snapshot_request_reg"]
to = ["u_injection.u_request_sync.metastable*", "u_counters.u_request_sync.metastable*"]
reason = "request levels of the four-phase handshakes, each through a two-flop synchronizer in clk; the acknowledges return through the status synchronizer"

# MBIST start from the TAP into clk, and done back into tck (specification, sections Top units
# and MBIST)
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start_reg"]
to = ["u_mbist_controller.u_start_sync.metastable*"]
reason = "the MBIST start level from tck, through a two-flop synchronizer in clk; the controller acts on its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_done_reg"]
to = ["u_tap.u_done_sync.metastable*"]
reason = "the MBIST done level from clk, through a two-flop synchronizer in tck"

# Data held in one domain and taken in the other once a synchronized level says it is stable
# (specification, sections Clocks, resets and modes and Top units; interface specification,
# section TAP and MBIST)
[[crossing]]
scheme = "qualified"
from = ["mbist_result*"]
to = ["u_tap.data_shift*"]
reason = "the 56 fail bits are loaded in the cycle that done rises and hold while done is 1; the TAP captures them only when the synchronized done is 1 and reads 0 otherwise"

[[crossing]]
scheme = "qualified"
from = ["inject_bank*", "inject_mask*"]
to = ["cfg_inject_valid*", "cfg_inject_mask*"]
reason = "the bank and mask are written only while no injection is pending and hold through the handshake; clk loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot_clear_reg"]
to = ["u_counters.count*"]
reason = "CLEAR is written together with the snapshot request and holds through the handshake; the counters use it only in the copy cycle, on the synchronized request"

# Snapshot read from APB. No synchronized level gates the read, so the register map's rule makes
# it safe (specification, section Clocks, resets and modes; interface specification, section
# Counters).
[[crossing]]
scheme = "other"
from = ["snapshot*"]
to = ["apb_prdata*"]
reason = "the snapshot registers change only in the copy cycle of a handshake and are static otherwise; software reads them only while STATUS bit 1 is 0, after the handshake has ended"

# Resets released through their two-flop reset synchronizers (specification, section Clocks,
# resets and modes). MBIST runs with scan_mode low, so the synchronizers are in use there too.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stages*"]
modes = ["func", "mbist"]
reason = "rst_n enters only the main reset synchronizer, whose second stage resets the clk registers synchronously"

# presetn also clears the APB registers on the pin, so that a read in the first cycle after a
# reset of any length returns their reset values (interface specification, section Resets)
[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["snapshot_request_reg", "snapshot_clear_reg", "inject_request_reg", "inject_bank*", "inject_mask*"]
modes = ["func", "mbist"]
reason = "the pin clears these registers at every pclk edge that samples it low; they are 0 on both sides of the release, since no transfer runs while presetn is low, so the release cannot upset them, and an assertion near an edge can leave them unsettled for one cycle at most before the next edge clears them; they reach clk only through the two-flop request synchronizers and the request's qualification"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stages*"]
modes = ["func", "mbist"]
reason = "presetn enters only the APB reset synchronizer, whose second stage resets the pclk registers synchronously"

# Resets in the scan modes (specification, section Clocks, resets and modes)
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "scan_mode bypasses both reset synchronizers so that the tester drives the resets; the tester holds rst_n and presetn steady while it pulses the clocks"

# TAP reset (specification, section Clocks, resets and modes)
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state*", "u_tap.instruction*", "mbist_start_reg", "tdo_reg"]
reason = "IEEE 1149.1 asynchronous clear of the TAP controller, its instruction, the MBIST start bit and tdo; trst_n rises with tms high, so the controller stays in Test-Logic-Reset and every cleared register keeps its cleared value whatever the release's timing against tck"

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

[vars]
power_run = "test=mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"
