# Slice scan shift mode

# Clocks: the tester pulses clk and pclk from one edge, so they stay related and the shift
# paths between their domains are timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

# Hold scan shift and test mode on, so that every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets in ps, 30% of the shift period for the tester
set mesh_budget 3000
set link_budget 3000
set data_budget 3000
set apb_budget 3000
set jtag_budget 10000
source constraints/llc_slice.sdc

# Leave out the hold check from pclk into the D inputs of the two clk synchronizers that take the
# snapshot and injection requests. Both stages of each stand in a scan chain, so in shift their
# flops take SI and the D input is not used.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_injection.u_request_sync.metastable_reg/D u_counters.u_request_sync.metastable_reg/D}]

# Leave out the hold check from pclk into the D inputs of the clk registers that take the APB's
# injection settings and the counters' clear, for the same reason: each stands in a scan chain, so
# in shift it takes SI. Functionally each is qualified by a synchronized request.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {cfg_inject_mask*_reg/D cfg_inject_valid*_reg/D u_counters.count*_reg/D}]

# Bound the crossings between clk and tck to one functional clk period, so that the MBIST fail
# bits have settled when the synchronized done reaches the TAP.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 909
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
