# Global route

source flow/settings.tcl
source flow/tag_bank.corners.tcl

read_db $out/5_cts.odb
read_corner_views {SS FF}
set_dont_use $dont_use
read_built_constraints
set_parasitics

# Route on the bank's layers with the derating that the placement's congestion check uses. Leave
# a few overflowing edges to the detailed router, which mends a handful at a tag column's mouth,
# where every pin of the column leaves it, but stop above 100, which it cannot.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
proc route_globally {report} {
  utl::redirectStringBegin
  global_route -allow_congestion -congestion_report_file $report -verbose
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $messages -> overflow]} {
    error "the global route printed no overflow total"
  }
  puts "Global route overflow: $overflow"
  if {$overflow > 100} {
    error "global route overflow $overflow is above 100"
  }
}
step "Routing globally"
route_globally $out/6_1_global_route_congestion.rpt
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
route_globally $out/6_1_global_route_congestion_repaired.rpt

# Report on the router's parasitics before the antenna step, after which a route that left
# overflow gives no global-routing parasitics (EST-0005)
step "Reporting"
estimate_parasitics -global_routing
report_stage 6_1_global_route
report_design_area

# Repair antennas. The kit's LEFs carry no antenna rules, so the check finds nothing to mend on
# this kit, and the step stays for the rules of another.
step "Repairing antennas"
repair_antennas -iterations 5
check_antennas -report_file $out/6_1_global_route_antennas.rpt
write_db $out/6_1_global_route.odb
