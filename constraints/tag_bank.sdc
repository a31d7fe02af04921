# Tag bank clock quality and interfaces

# Clock quality
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, because the kit gives them only a typical view.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Loads
set_load 5 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# Request and training inputs
set request_inputs [get_ports {rst_n req_* train_in_* cfg_*}]
set_input_delay {*}$main -max $input_budget $request_inputs
set_input_delay {*}$main -min 0 $request_inputs

# MBIST inputs
set mbist_inputs [get_ports {mbist_enable mbist_valid mbist_write mbist_addr* mbist_invert mbist_checker mbist_clear}]
set_input_delay {*}$main -max $input_budget $mbist_inputs
set_input_delay {*}$main -min 0 $mbist_inputs

# Result, training and status outputs
set bank_outputs [get_ports {rsp_* train_out_* mbist_fail* sts_*}]
set_output_delay {*}$main -max $output_budget $bank_outputs
set_output_delay {*}$main -min 0 $bank_outputs

# Scan inputs
set_input_delay {*}$main -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$main -min 0 [get_ports scan_in*]

# Count the scan outputs' budget to the falling edge of clk, because every chain ends on a
# negative-level lockup latch, which passes its bit after the falling edge and holds it through the
# next rising edge.
set_output_delay {*}$main -clock_fall -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$main -clock_fall -min 0 [get_ports scan_out*]
