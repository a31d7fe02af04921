# Slice clock trees

source flow/settings.tcl
source flow/llc_slice.corners.tcl

read_corner_views {SS FF}
read_db $out/4_2_scan.odb
set_dont_use $dont_use
read_sdc constraints/llc_slice.func.sdc
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Estimate the clock wires on M5, whose 19 ohm/um the trunk and branches come close to. The
# platform's average of 51 ohm/um would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Show the insertion delay that the tree balances each bank's clock pin to
foreach corner {SS FF} {
  puts [format "Bank model at %s: %.1f to %.1f ps from the clock pin to the registers" $corner \
    [bank_insertion $corner min] [bank_insertion $corner max]]
}

# Give the clk registers of the south strip a branch of their own from the clock pin. On one tree
# with the spine's registers, the tree's middle fell in the lower bank row and its branches to the
# south strip ran round the banks, which spread the arrivals over 170 ps. The spine's tree then
# spans the spine alone.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set south_branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_south_branch]
$south_branch setLocation [$port_box xMin] [expr {int(2.0 * $dbu)}]
$south_branch setPlacementStatus PLACED
set south_net [odb::dbNet_create $block clk_south]
$south_net setSigType CLOCK
set south_strip_top [expr {35.0 * $dbu}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {![[$inst getMaster] isBlock] && $y < $south_strip_top} {
    $iterm disconnect
    $iterm connect $south_net
  }
}
[$south_branch findITerm A] connect $clock_net
[$south_branch findITerm Y] connect $south_net
puts "South strip branch of clk: [llength [$south_net getITerms]] pins"
detailed_placement

# Build the trees of clk, pclk and tck with BUFx12 buffers. The tree builder puts the eight banks
# on a macro tree of their own and delays it, or the register tree, by the banks' insertion delay
# from their timing model, so that the banks' registers and the top's registers are balanced.
step "Building the clock trees"
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the clocks propagated
read_built_constraints
estimate_parasitics -placement
report_stage 4_3_cts_built

# Sinks of a branch, found through its buffers, whose dummy loads have no output net
proc branch_sinks {output} {
  set registers {}
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

# Mean arrival at the slow corner of the gated registers behind the ungated ones
proc gate_lead {free gated} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners SS]]
  }
  set means {}
  foreach names [list $free $gated] {
    set total 0.0
    foreach name $names {
      set total [expr {$total + [dict get $arrivals $name]}]
    }
    lappend means [expr {$total / [llength $names]}]
  }
  return [expr {[lindex $means 0] - [lindex $means 1]}]
}

# Delay the branches behind the link stages' clock gates and the south strip's branch to the mean
# arrival of the spine's registers, one clock buffer at a time ahead of the branch. The tree
# builder hangs these branches on the banks' tree and balances them by its own delay estimate,
# which left the 592 link flops about 200 ps ahead of the other registers, and the link ports'
# registers must stand near the mean arrival.
step "Aligning the branches"
set registers {}
foreach pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {ICG*} $master] || [$inst getName] eq "clk_south_branch"} {
    set sinks {}
    foreach iterm [branch_sinks [$inst getFirstOutput]] {
      if {[dict exists $registers $iterm]} {
        lappend sinks $iterm
        dict unset registers $iterm
      }
    }
    dict set gates [$inst getName] $sinks
  }
}
set free [dict keys $registers]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {gate registers} $gates {
  set inst [$block findInst $gate]
  lassign [$inst getLocation] x y
  set lead [gate_lead $free $registers]
  set first_lead $lead
  set buffer_delay 20.0
  set added 0
  while {$lead > $buffer_delay / 2 && $added < 40} {
    set name [string map {. _} $gate]_delay_$added
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock_pin [$inst findITerm [expr {[string match {ICG*} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set source [$clock_pin getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    estimate_parasitics -placement
    set previous $lead
    set lead [gate_lead $free $registers]
    set buffer_delay [expr {$previous - $lead}]
    incr added
  }
  puts [format "Branch %s: %d registers %.1f ps ahead, %d buffers added, %.1f ps ahead now" \
    $gate [llength $registers] $first_lead $added $lead]
}
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_3_cts
report_stage 4_3_cts_aligned

# Repair slew and capacitance on the new nets, then setup
step "Repairing setup"
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_stage 4_3_cts_setup

# Repair hold at both corners with 10 ps to spare. Flat timing across the banks reads hold a few ps
# worse than the banks' timing models do.
step "Repairing hold"
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_3_cts
report_clock_tree 4_3_cts

write_db $out/4_3_cts.odb
