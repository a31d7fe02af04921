# Slice clock of the main reset synchronizer

source flow/settings.tcl
source flow/llc_slice.corners.tcl

read_corner_views {SS FF}
read_db $out/5_5_mend.odb
read_built_constraints
set block [ord::get_db_block]

# Report the synchronizer's clock arrivals
set stages [list {u_main_reset.stages\[0\]_reg} {u_main_reset.stages\[1\]_reg}]
proc report_arrivals {} {
  global stages
  foreach name $stages {
    set pin [get_pins "$name/CLK"]
    puts [format "Skew: %s/CLK latest arrival %.1f ps" $name [get_property $pin arrival_max_rise]]
  }
}

# Find the buffers that clock the synchronizer's branch alone, from its flops up to the first buffer
# that drives more than one load. The synchronizer's second stage drives req_ready through logic,
# so both stages count as port registers of clk, and this branch reaches them about 56 ps before
# the port registers' mean arrival at SS, over the limit of 45.45 ps.
step "Slowing the synchronizer's clock branch"
set first [$block findInst [lindex $stages 1]]
if {$first eq "NULL"} {
  error "the main reset synchronizer is not in the database"
}
set net [[$first findITerm CLK] getNet]
set branch {}
while {1} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  lappend branch $driver
  set net [[$driver findITerm A] getNet]
  if {[llength [$net getITerms]] != 2} {
    break
  }
}
if {[llength $branch] == 0} {
  error "no clock buffer drives the main reset synchronizer"
}

# Swap them from LVT to RVT, which keeps their footprint and wires
foreach buffer $branch {
  set master [[$buffer getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    error "[$buffer getName] is $master, not an LVT buffer"
  }
  set loads [expr {[llength [[[$buffer findITerm Y] getNet] getITerms]] - 1}]
  puts "Skew: [$buffer getName] from $master to $slower, $loads loads"
  $buffer swapMaster [[ord::get_db] findMaster $slower]
}

# Write the database before extracting, since extraction drops the detailed router's patches
write_db $out/5_6_skew.odb

# Extract and report the swapped database
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_6_skew.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/5_6_skew.spef
}
read_built_constraints
report_arrivals
report_stage 5_6_skew

