# Clock tree

source flow/settings.tcl
source flow/tag_bank.corners.tcl

read_db $out/4_2_scan.odb
read_corner_views {SS FF}
set_dont_use $dont_use
read_sdc constraints/tag_bank.func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5

# Estimate clock wires on M5, where the router puts the trunks. The platform's clock estimate of
# 51 ohm/um is for the lower layers, and M5 has 19.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net, so that the tree builder balances the registers
# alone instead of putting the macros on a tree of their own, ahead of the registers
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "Took [llength $macro_clock_pins] macro clock pins off the tree"

# Build the register tree of BUFx12. Buffer every 30 um, because the tree's upper levels run up
# the tag columns, 84 um long. Keep each leaf cluster within 20 um, because a wider cluster can
# take registers from both tag columns, whose leaf wire then runs round the macros. Leave out the
# builder's dummy loads, whose inverter has no layout in the views read here.
step "Building the clock tree"
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 30 -dont_use_dummy_load -sink_clustering_max_diameter 20

# Drive each macro clock pin from a buffer of its own, placed beside the nearest leaf and fed from
# that leaf's branch, so that the macro is clocked with the registers. A macro pin hung straight on
# a leaf put tens of microns of wire on that leaf, and a buffer at the pin hung at the far end of
# its branch, each leaving a macro 100 to 150 ps late.
detailed_placement
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach sink [$output getITerms] {
    if {[$sink isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[[$sink getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set branch_net [[$nearest findITerm A] getNet]
  set macro_buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set macro_net [odb::dbNet_create $block clknet_macro_$index]
  $macro_net setSigType CLOCK
  [$macro_buffer findITerm A] connect $branch_net
  [$macro_buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net

  lassign [$nearest getLocation] leaf_x leaf_y
  $macro_buffer setLocation $leaf_x $leaf_y
  $macro_buffer setPlacementStatus PLACED
  puts [format "Clock pin %s/%s on %s from %s, leaf %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$macro_buffer getName] [$branch_net getName] [expr {$best / double($dbu)}]]
  incr index
}
detailed_placement

# Read the constraints again with the tree built, so that the ports count from the mean clock
# arrival at the registers
read_built_constraints
estimate_parasitics -placement
report_clock_skew
report_stage 5_cts_tree

# Repair setup at the slow corner and hold at both, with a margin for the slice's flat timing
step "Repairing setup"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
step "Repairing hold"
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
step "Reporting"
estimate_parasitics -placement
report_clock_skew
report_stage 5_cts
report_design_area
write_db $out/5_cts.odb
