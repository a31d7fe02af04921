# Global route

source flow/settings.tcl
source flow/tag_bank.corners.tcl

read_db $out/5_cts.odb
read_corner_views {SS FF}
set_dont_use $dont_use
read_built_constraints
set_parasitics

# Route on the bank's layers with the derating that the placement's congestion check uses.
# Stop on any overflow, because the detailed router cannot mend it.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
step "Routing globally"
global_route -congestion_report_file $out/6_1_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_1_global_route_unrepaired

# Repair with the routed parasitics, rerouting the nets that repair changes
step "Repairing the design"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_1_global_route_congestion.rpt

step "Repairing setup and hold"
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_1_global_route_congestion.rpt

# Repair antennas. The kit's LEFs carry no antenna rules, so the check finds nothing to mend on
# this kit, and the step stays for the rules of another.
step "Repairing antennas"
repair_antennas -iterations 5
check_antennas -report_file $out/6_1_global_route_antennas.rpt

# Report
step "Reporting"
estimate_parasitics -global_routing
report_stage 6_1_global_route
report_design_area
write_db $out/6_1_global_route.odb
