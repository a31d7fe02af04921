# Slice functional mode

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

# Hold scan shift and test mode off, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets in ps, as the specification gives them by interface
set mesh_budget 364
set link_budget 318
set data_budget 455
set apb_budget 2500
set jtag_budget 10000
source constraints/llc_slice.sdc

# Leave the scan outputs untimed at speed. Nothing but the tester reads them, and it strobes them
# only while it shifts, a shift period or more after any capture edge. The shift mode times the
# same paths with 30% of its 10 ns period, the budget that the specification gives the scan ports.
set_false_path -to [get_ports scan_out*]

# Bound the crossings between clk and pclk to one clk period, so that data qualified by a
# synchronized toggle has settled when the toggle arrives.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 909
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the crossings between clk and tck to one clk period, so that the MBIST fail bits have
# settled when the synchronized done reaches the TAP.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 909
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
