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
estimate_parasitics -global_routing -spef_file $out/5_1_global_route.spef

# Read the constraints again on the routed parasitics, because the ports' delays count from the
# register whose clock arrives nearest the mean, and chosen without wires that register came 35 ps
# after the mean, which left the outputs that much too easy
read_built_constraints
report_stage 5_1_global_route_first

# Repair on the routed parasitics, written out and read back over placement estimates. Repair
# inside an incremental route stopped the bank's router with GRT-0228, and hold repair on the
# router's own parasitics made no progress there in 20 minutes. Only the nets that repair changes
# fall back to placement estimates, until the design is routed again from scratch.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/5_1_global_route_$corner.spef
}

# Repair slew and capacitance on the routed wires, with the clock nets held, and with 30% to spare.
# The routed slice of R26 read 302 pins over the 320 ps limit where this estimate read 68: the long
# nets in the spine's dense buses extract up to half again the capacitance that the estimate gives
# them, since their neighbours run beside them the whole way.
step "Repairing the design"
set clock_nets [clock_network_nets]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin 30 -cap_margin 30

# Repair setup, then hold with the margin that the tree stage used. Keep the repeaters on long
# wires: without them, repair replaced the five repeaters of each link bit with one BUFx24, which
# left 40 link nets at up to 1,040 ps of slew against the limit of 320 ps.
step "Repairing timing"
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
foreach net $clock_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# Route again from scratch on the repaired placement
step "Routing globally again"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/5_1_congestion_repaired.rpt -verbose

# Check antennas. The ASAP7 technology LEF gives no antenna rules and the kit has no diode cell,
# so there is nothing to repair, and the check shows that no rule applies.
check_antennas -report_file $out/5_1_antennas.rpt

estimate_parasitics -global_routing
read_built_constraints
report_stage 5_1_global_route
report_clock_tree 5_1_global_route
write_db $out/5_1_global_route.odb
