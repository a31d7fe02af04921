# Detailed route

source flow/settings.tcl

read_db $out/6_1_global_route.odb

# Route on the bank's layers along the global route's guides
step "Routing in detail"
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route \
  -output_drc $out/6_2_route_drc.rpt -output_maze $out/6_2_route_maze.log -verbose 1

# Check antennas and that every net is routed
check_antennas -report_file $out/6_2_route_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $out/6_2_route.odb
