# Slice mend on the finished database

source flow/settings.tcl
source flow/llc_slice.corners.tcl

read_corner_views {SS FF}
read_db $out/5_4_finish.odb
read_built_constraints
set block [ord::get_db_block]

# Read the finish stage's extracted parasitics
set_parasitics
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/5_4_finish.spef
}
read_built_constraints
report_stage 5_5_mend_read
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Name a pin's net, or stop when the database does not have it
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Find the loads of a net through buffers
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [pin_net $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the driver of a net through buffers, or the net itself where a port drives it
proc driver_through_buffers {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
  return $net
}

# Find the main reset synchronizer's bypass mux. Synthesis built it as an OA21 of the second
# stage's QN and scan_mode, with an OAI21 of the second stage, scan_mode and rst_n on its B pin,
# and shared that OAI21 with req_ready. Its B input then carries rst_n through an OR with
# scan_mode, so rst_n reaches every clk register in the functional mode in structure, although
# the OA21's A pins mask it in logic.
step "Rebuilding the main reset bypass"
set second [$block findInst {u_main_reset.stages\[1\]_reg}]
set first [$block findInst {u_main_reset.stages\[0\]_reg}]
if {$second eq "NULL" || $first eq "NULL"} {
  error "the main reset synchronizer's stages are not in the database"
}
set reset_net [pin_net $first D]
set muxes {}
foreach iterm [loads_through_buffers [pin_net $second QN]] {
  if {[string match OA21x* [[[$iterm getInst] getMaster] getName]]} {
    lappend muxes $iterm
  }
}
if {[llength $muxes] != 1} {
  error "expected one OA21 on the second stage's QN, found [llength $muxes]"
}
set mux [[lindex $muxes 0] getInst]
set select_pin [dict get {A1 A2 A2 A1} [[[lindex $muxes 0] getMTerm] getName]]
set select_net [pin_net $mux $select_pin]
set old_net [pin_net $mux B]
set shared [driver_through_buffers $old_net]
set shared_nets [list [[pin_net $shared A1] getName] [[pin_net $shared A2] getName]]
if {![string match OAI21x* [[$shared getMaster] getName]] || [pin_net $shared B] ne $reset_net
    || [driver_through_buffers $select_net] ne [driver_through_buffers [$block findNet [lindex $shared_nets 0]]]
    && [driver_through_buffers $select_net] ne [driver_through_buffers [$block findNet [lindex $shared_nets 1]]]} {
  error "[$shared getName] is not the OAI21 of the second stage, scan_mode and rst_n"
}
puts "Mend: bypass mux [$mux getName], shared gate [$shared getName], select [$select_net getName], reset [$reset_net getName]"

# Feed the mux's B pin from a NAND2 of scan_mode and rst_n, which scan_mode low holds at 1. The mux
# then gives the second stage with scan_mode low and rst_n with scan_mode high, as before.
set master [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]
set gate [odb::dbInst_create $block $master main_reset_bypass_nand]
set gate_net [odb::dbNet_create $block main_reset_bypass_n]
[$gate findITerm A] connect $select_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gate_net
[$mux findITerm B] disconnect
[$mux findITerm B] connect $gate_net
lassign [$mux getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
set edited [dict create]
foreach net [list $select_net $reset_net $gate_net] {
  dict set edited [$net getName] $net
}

# Remove the buffers that fed the mux's B pin alone
set net $old_net
while {[llength [$net getITerms]] == 1} {
  set buffer [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    break
  }
  set input_net [pin_net $buffer A]
  puts "Mend: removing [$buffer getName] and [$net getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set net $input_net
}
dict set edited [$net getName] $net

# Legalize the new cell alone
set held {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$gate getLocation] new_x new_y
puts [format "Mend: %s at (%.2f, %.2f), beside %s" [$gate getName] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}] [$mux getName]]

# Estimate the edited nets on placement over the extracted parasitics
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/5_4_finish.spef
}
read_built_constraints
dict for {name net} $edited {
  est::estimate_parasitic_net [sta::find_net $name]
}

# Swap the RVT cells on the paths from the data inputs of clk with less than 30 ps of setup at SS
# to LVT, which keeps their footprint and wires, unless they lie on a path with less than 15 ps
# of hold at FF. The port budgets count from the mean clock arrival, and flat timing takes that
# mean over the banks' registers too, about 17 ps later on this slice, which put req_addr[21] at
# -0.3 ps there and +16.4 ps here.
step "Speeding up the input paths"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk tck rst_n presetn trst_n}} {
    lappend inputs $port
  }
}
set candidates [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -scenes SS -slack_max 30 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      dict set candidates [get_full_name $pin] $pin
    }
  }
}
unset_case_analysis [get_ports {scan_en scan_mode}]

# Check hold with the test controls free, as the stage reports it
set swaps [dict create]
set swap_pins [dict create]
dict for {name pin} $candidates {
  set worst 1e9
  foreach path_end [find_timing_paths -through $pin -path_delay min -scenes FF] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {$worst < 15.0} {
    puts [format "Mend: %s kept as %s, hold %.1f ps at FF" [$inst getName] $master $worst]
    continue
  }
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster] && [[ord::get_db] findMaster $faster] ne "NULL"} {
    dict set swaps [$inst getName] $faster
    dict set swap_pins [$inst getName] $pin
  }
}
dict for {name faster} $swaps {
  set inst [$block findInst $name]
  puts "Mend: [$inst getName] from [[$inst getMaster] getName] to $faster"
  $inst swapMaster [[ord::get_db] findMaster $faster]
}

# Undo the swaps that leave a path through the cell with less than 15 ps of hold at FF, since
# each swap also speeds up the paths through its neighbours, until none is left
set reverted 1
while {$reverted > 0} {
  set reverted 0
  dict for {name faster} $swaps {
    set inst [$block findInst $name]
    set worst 1e9
    foreach path_end [find_timing_paths -through [dict get $swap_pins $name] -path_delay min -scenes FF] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    if {$worst < 15.0} {
      regsub {_ASAP7_75t_L$} $faster {_ASAP7_75t_R} slower
      puts [format "Mend: %s back to %s, hold %.1f ps at FF" $name $slower $worst]
      $inst swapMaster [[ord::get_db] findMaster $slower]
      dict unset swaps $name
      incr reverted
    }
  }
}
puts "Mend: [dict size $swaps] cells swapped to LVT"
report_stage 5_5_mend_edited

# Take the wires off the edited nets, keeping their guides
dict for {name net} $edited {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the edits
step "Routing the edits"
global_route -end_incremental -allow_congestion -congestion_report_file $out/5_5_mend_congestion.rpt
set report $out/5_5_mend_drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1
set violations 0
if {[file exists $report]} {
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Mend: $violations violations left"
check_antennas -report_file $out/5_5_mend_antennas.rpt
write_db $out/5_5_mend.odb
if {$violations > 0 || ![design_is_routed -verbose]} {
  file rename -force $out/5_5_mend.odb $out/5_5_mend_unrouted.odb
  error "the mend left $violations violations or unrouted nets"
}
