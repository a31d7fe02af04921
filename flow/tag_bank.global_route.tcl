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
estimate_parasitics -global_routing -spef_file $out/6_1_global_route.spef
report_stage 6_1_global_route_unrepaired

# Repair on the routed parasitics, written out and read back over placement estimates. Repair
# with the router's own parasitics stopped it with GRT-0228 (an edge usage of 65535 at the die's
# corner) inside an incremental route, and its hold repair left no iteration in 20 minutes
# without one. Here only the nets that repair changes fall back to placement estimates, until the
# design is routed again from scratch.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_1_global_route_$corner.spef
}
step "Repairing the design"
repair_design
step "Repairing setup"
repair_timing -setup -repair_tns 100
step "Repairing hold"
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

step "Routing globally again"
global_route -congestion_report_file $out/6_1_global_route_congestion.rpt -verbose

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
