# Slice global route

source flow/settings.tcl
source flow/llc_slice.corners.tcl

read_corner_views {SS FF}
read_db $out/4_3_cts.odb
set_dont_use $dont_use
read_built_constraints
set_parasitics

# Route signals on M2 to M7 and the clock on M4 to M7. The banks leave only M6 and M7 above them,
# so most of the top's wire runs in the spine and the south strip. Keep half of M2 and a third of
# M3 free there for the cells' pin access, which shortens detailed routing.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Route without overflow, or stop
step "Routing globally"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route_first

# Repair slew and capacitance on the routed wires
step "Repairing the design"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_design.rpt

# Repair setup, then hold with the margin that the tree stage used. Keep the repeaters on long
# wires: without them, repair replaced the five repeaters of each link bit with one BUFx24, which
# left 40 link nets at up to 1,040 ps of slew against the limit of 320 ps.
step "Repairing timing"
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_timing.rpt
check_placement -verbose

# Check antennas. The ASAP7 technology LEF gives no antenna rules and the kit has no diode cell,
# so there is nothing to repair, and the check shows that no rule applies.
check_antennas -report_file $out/5_1_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_global_route
report_clock_tree 5_1_global_route
write_db $out/5_1_global_route.odb
