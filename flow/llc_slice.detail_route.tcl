# Slice detailed route

source flow/settings.tcl

# Route in detail only when setup after the global route is within 2% of the clock period. Set
# SETUP_FLOOR lower only to see a known miss through routing.
set setup_floor -18.0
if {[info exists ::env(SETUP_FLOOR)]} {
  set setup_floor $::env(SETUP_FLOOR)
}
set file [open $out/5_1_global_route_timing.rpt]
set report [read $file]
close $file
if {![regexp -line {^5_1_global_route\s+SS\s+(\S+)} $report -> setup]} {
  error "the global route's timing report gives no setup figure at SS"
}
if {$setup < $setup_floor} {
  error "setup after the global route is $setup ps, below $setup_floor ps"
}

read_db $out/5_1_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

step "Routing in detail"
detailed_route \
  -output_drc $out/5_2_route_drc.rpt \
  -output_maze $out/5_2_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# Count the violations that remain and check antennas
set violations 0
if {[file exists $out/5_2_route_drc.rpt]} {
  set file [open $out/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Detailed route leaves $violations violations"
check_antennas -report_file $out/5_2_antennas.rpt

report_design_area
write_db $out/5_2_route.odb
