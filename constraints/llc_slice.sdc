# Slice clock quality and interfaces

# Clock quality
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads
set_load 5 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# Mesh stop
set mesh_inputs [get_ports {req_valid req_addr* req_pc* req_opcode*}]
set_input_delay {*}$main -max $mesh_budget $mesh_inputs
set_input_delay {*}$main -min 0 $mesh_inputs
set_output_delay {*}$main -max $mesh_budget [get_ports req_ready]
set_output_delay {*}$main -min 0 [get_ports req_ready]

# Mesh link
set_input_delay {*}$main -max $link_budget [get_ports link_in_*]
set_input_delay {*}$main -min 0 [get_ports link_in_*]
set_output_delay {*}$main -max $link_budget [get_ports link_out_*]
set_output_delay {*}$main -min 0 [get_ports link_out_*]

# Data array
set_input_delay {*}$main -max $data_budget [get_ports rsp_ready]
set_input_delay {*}$main -min 0 [get_ports rsp_ready]
set data_outputs [get_ports {rsp_valid rsp_addr* rsp_opcode* rsp_hit rsp_way* rsp_state* rsp_victim_* rsp_error*}]
set_output_delay {*}$main -max $data_budget $data_outputs
set_output_delay {*}$main -min 0 $data_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# JTAG inputs on the rising edge of tck
set_input_delay {*}$jtag -max $jtag_budget [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]

# Count tdo's budget to the falling edge of tck, because IEEE 1149.1 launches it on the falling
# edge and the next device samples it on the rising edge half a period later.
set_output_delay {*}$jtag -clock_fall -max $jtag_budget [get_ports tdo]
set_output_delay {*}$jtag -clock_fall -min 0 [get_ports tdo]

# Scan inputs, each against the clock of the first register in its chain with the tester's 30% of
# that clock's period. An input that reaches no register yet, before the chains are stitched, is
# timed against clk.
set scan_share 0.3
set pclk_registers {}
foreach cell [all_registers -clock pclk -cells] {
  lappend pclk_registers [get_full_name $cell]
}
foreach port [get_ports scan_in*] {
  set clock clk
  set arrival $main
  foreach cell [get_cells -quiet -of_objects [get_fanout -from $port -endpoints_only -flat]] {
    if {[get_full_name $cell] in $pclk_registers} {
      set clock pclk
      set arrival $apb
    }
  }
  set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$arrival -max $budget $port
  set_input_delay {*}$arrival -min 0 $port
}

# Count the scan outputs' budget to the falling edge of clk, because every chain ends on a bank's
# negative-level lockup latch, which passes its bit after the falling edge and holds it through the
# next rising edge.
set scan_out_budget [expr {$scan_share * [get_property [get_clocks clk] period]}]
set_output_delay {*}$main -clock_fall -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$main -clock_fall -min 0 [get_ports scan_out*]

# Bound the raw resets to one period of their clock in the mode at hand, because they are
# asynchronous and enter through the reset synchronizers, the ready gates and, for presetn, the APB
# registers' clear. The bound follows the mode's period, since in shift the ready outputs carry the
# tester's 3,000 ps budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [get_property [get_clocks clk] period]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] [get_property [get_clocks pclk] period]
set_false_path -hold -from [get_ports presetn]

# Bound trst_n to the JTAG budget, because it clears the TAP asynchronously.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10000
set_false_path -hold -from [get_ports trst_n]
