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

# Take the banks' clock pins off clk while the tree builder runs. It put them on one macro tree
# with the link's clock gates and the south branch, in clusters of up to four across 321 um, which
# brought the clock to the bank pins at 550 to 586 ps and then delayed every top register by a chain
# of 20 buffers (524 ps) to meet the latest bank register.
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_pins $iterm
  }
}
foreach iterm $bank_pins {
  $iterm disconnect
}

# Build the trees of clk, pclk and tck with BUFx12 buffers
step "Building the clock trees"
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
estimate_parasitics -placement

# Clock pin slew at the slow corner, on placement estimates with the clocks propagated
proc clock_pin_slew {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

# Tell a register's clock pin from a clock buffer's input
proc is_clock_cell {inst} {
  return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

# Put a new clock buffer of a master at a point, ahead of the given load pins
proc insert_clock_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set source [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

# Mend the tree's slow nets. The tree builder left registers on nets of clock buffers up to 115 um
# from their driver, and level drivers whose wires reach 18 leaf buffers 60 to 120 um away, with
# 190 to 240 ps at the leaves' inputs. Those leaves clocked the egress's port registers 65 ps after
# the mean, and a register on such a net saw 216 ps of slew against the 60 ps of the clock limit.
step "Mending slow clock nets"
read_built_constraints
estimate_parasitics -placement

# Keep registers under 48 ps and buffer inputs under 70 ps at the slow corner. The estimates read
# about 15% under the routed slew, and the clock limit is 60 ps at the typical corner, about 8%
# under the slow corner's.
set register_limit 48.0
set buffer_limit 70.0

# Middle of some pins' cells
proc middle_point {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $iterms])}]
    set y [expr {$y + $load_y / double([llength $iterms])}]
  }
  return [list $x $y]
}

# Decide on every net before the first change, because a changed net has no estimate until the
# next estimate_parasitics
set isolations {}
set repeats {}
set moves {}
foreach net [clock_network_nets] {
  set registers {}
  set buffers {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    } elseif {[is_clock_cell [$iterm getInst]]} {
      lappend buffers $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
    continue
  }
  set slow {}
  foreach iterm $registers {
    if {[clock_pin_slew $iterm] > $register_limit} {
      lappend slow $iterm
    }
  }
  set worst 0.0
  foreach iterm $buffers {
    set worst [expr {max($worst, [clock_pin_slew $iterm])}]
  }

  # Give the slow registers beside clock buffers a clock buffer of their own, and move the driver
  # of a leaf whose registers are slow to the middle of its registers
  if {[llength $buffers] && [llength $slow]} {
    lappend isolations $slow
  } elseif {[llength $slow]} {
    lappend moves [list $driver $registers]
  }

  # Repeat a net whose buffer loads are slow at the middle of its loads
  if {[llength $buffers] > 1 && $worst > $buffer_limit} {
    lappend repeats $net
  }
}

# Make the changes
set index 0
foreach loads $isolations {
  insert_clock_buffer clock_isolate_$index BUFx12_ASAP7_75t_L {*}[middle_point $loads] $loads
  incr index
}
set index 0
foreach net $repeats {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  insert_clock_buffer clock_repeat_$index BUFx24_ASAP7_75t_L {*}[middle_point $loads] $loads
  incr index
}
foreach move $moves {
  lassign $move driver registers
  lassign [middle_point $registers] x y
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
}
estimate_parasitics -placement
puts "Slow clock nets: [llength $repeats] repeated, [llength $isolations] with registers given a buffer, [llength $moves] leaf drivers moved"

# Place clock buffers from a point to another, vertical leg first, no more than 110 um apart, and
# return the net that the last one drives. With first 0 a buffer also stands at the start.
proc clock_path {name master input_net from to {first 1}} {
  global dbu
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / (110.0 * $dbu))))}]
  set net $input_net
  for {set i $first} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$i]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${i}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  return $net
}

# Build the banks' tree by hand, from the clock pin up to the middle of the spine, out to the middle
# of each half and to one buffer beside each bank's clock pin
step "Building the banks' clock tree"
set spine_x 0.0
set spine_y 0.0
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  dict set bank_points $iterm [list [$box xCenter] [$box yCenter]]
  set spine_x [expr {$spine_x + [$box xCenter] / double([llength $bank_pins])}]
  set spine_y [expr {$spine_y + [$box yCenter] / double([llength $bank_pins])}]
}
set spine [list $spine_x $spine_y]
set port_point [list [$port_box xMin] [expr {int(2.0 * $dbu)}]]
set trunk [clock_path clk_bank_trunk BUFx24_ASAP7_75t_L [$clock_port getNet] $port_point $spine 0]
foreach side {west east} {
  set half_x 0.0
  set pins {}
  foreach iterm $bank_pins {
    lassign [dict get $bank_points $iterm] x y
    if {($side eq "west") == ($x < $spine_x)} {
      lappend pins $iterm
      set half_x [expr {$half_x + $x}]
    }
  }
  set half [list [expr {$half_x / [llength $pins]}] $spine_y]
  set branch [clock_path clk_bank_$side BUFx24_ASAP7_75t_L $trunk $spine $half]
  foreach iterm $pins {
    set name clk_bank_[string map {\\ {} [ _ ] {} . _} [[$iterm getInst] getName]]
    lassign [dict get $bank_points $iterm] x y
    set leaf [clock_path $name BUFx12_ASAP7_75t_L $branch $half [list $x $spine_y]]
    $iterm connect $leaf
  }
}
puts "Banks' clock tree: [llength $bank_pins] bank pins"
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
# builder hangs these branches on a macro tree and balances them by its own delay estimate, which
# once left the 592 link flops about 200 ps ahead of the other registers, and the link ports'
# registers must stand near the mean arrival.
step "Aligning the branches"

# Judge the alignment on clock wires of 0.03 ohm and 0.07 fF a micron. On the routed slice of R23,
# the M5 values put the second link stage 25 ps after the mean where extraction puts it 57 ps
# after, and the egress result registers 74 ps after where extraction puts them 47 ps after. These
# values follow extraction within about 10 ps on both, since the link's branches run a few long
# wires and the spine's many short ones.
set_wire_rc -clock -resistance 0.03 -capacitance 0.07
estimate_parasitics -placement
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

# Put one clock buffer ahead of a clock pin
proc delay_clock_pin {clock_pin name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set source [$clock_pin getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
}

# Find the tree builder's delay buffers on the way from the root to a branch's clock pin that clock
# that pin alone, nearest the pin first
proc branch_delay_buffers {clock_pin} {
  set found {}
  set pin $clock_pin
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    if {[string match {delaybuf_*} [$buffer getName]] && [branch_sinks $driver] eq [list $clock_pin]} {
      lappend found $buffer
    }
    set pin [$buffer findITerm A]
  }
  return $found
}

# Take a buffer out of the tree, its loads moved onto its input net
proc remove_clock_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

# Delay an early branch one buffer at a time, and speed a late one by taking out the tree builder's
# delay buffers that clock it alone. The tree builder once left the second link stage 27 ps behind
# the spine's registers at this stage, behind four delay buffers of its own.
dict for {gate registers} $gates {
  set inst [$block findInst $gate]
  lassign [$inst getLocation] x y
  set clock_pin [$inst findITerm [expr {[string match {ICG*} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set lead [gate_lead $free $registers]
  set first_lead $lead
  set buffer_delay 20.0
  set added 0
  while {$lead > $buffer_delay / 2 && $added < 40} {
    delay_clock_pin $clock_pin [string map {. _} $gate]_delay_$added $x $y
    set previous $lead
    set lead [gate_lead $free $registers]
    set buffer_delay [expr {$previous - $lead}]
    incr added
  }
  set removed 0
  set buffer_delay 20.0
  foreach buffer [branch_delay_buffers $clock_pin] {
    if {$lead >= -$buffer_delay / 2} {
      break
    }
    remove_clock_buffer $buffer
    set previous $lead
    set lead [gate_lead $free $registers]
    set buffer_delay [expr {$lead - $previous}]
    incr removed
  }
  puts [format "Branch %s: %d registers %.1f ps ahead, %d buffers added, %d removed, %.1f ps ahead now" \
    $gate [llength $registers] $first_lead $added $removed $lead]
}

# Go back to the M5 values for the banks' alignment, which counts from the banks' own insertion delay
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Mean arrival of the top's registers at the slow corner
proc top_mean {} {
  set total 0.0
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $registers {
    set total [expr {$total + [sta::time_sta_ui [dict get $corners SS]]}]
  }
  return [expr {$total / [dict size $registers]}]
}

# Arrival at one pin at the slow corner
proc pin_arrival {pin} {
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $at clk SS]]
}

# Lead of the banks' registers, each clocked at its pin's arrival plus the middle of the model's
# insertion delay, over the top's registers. Take the top's mean first: it brings the arrivals up
# to date after a change, and the pin's arrival alone does not.
proc bank_lead {pins insertion} {
  set top [top_mean]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$top - $total / [llength $pins] - $insertion}]
}

set insertion [expr {([bank_insertion SS min] + [bank_insertion SS max]) / 2}]
set bank_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tag_bank" *]] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    lappend bank_clock_pins $pin
  }
}

# Delay the top's whole tree, one buffer at a time at its root, while the banks' registers stand
# later than the top's. The banks' tree is about as short as the wire from the clock pin to the
# banks allows, so the top waits for the banks.
set top_roots {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {![string match clk_bank_* [[$iterm getInst] getName]]} {
    lappend top_roots $iterm
  }
}
set lead [bank_lead $bank_clock_pins $insertion]
set first_lead $lead
set buffer_delay 20.0
set added 0
while {-$lead > $buffer_delay / 2 && $added < 20} {
  set index 0
  foreach iterm $top_roots {
    lassign [[$iterm getInst] getLocation] x y
    delay_clock_pin $iterm clk_top_delay_${index}_$added $x $y
    incr index
  }
  set previous $lead
  set lead [bank_lead $bank_clock_pins $insertion]
  set buffer_delay [expr {$lead - $previous}]
  incr added
}
puts [format "Top tree: banks' registers %.1f ps ahead, %d buffers added at %d roots, %.1f ps ahead now" \
  $first_lead $added [llength $top_roots] $lead]

# Delay each bank's leaf buffer while its registers stand earlier than the top's
foreach pin $bank_clock_pins {
  set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  lassign [$leaf getLocation] x y
  set lead [bank_lead [list $pin] $insertion]
  set first_lead $lead
  set buffer_delay 20.0
  set added 0
  while {$lead > $buffer_delay / 2 && $added < 20} {
    delay_clock_pin [$leaf findITerm A] [$leaf getName]_delay_$added $x $y
    set previous $lead
    set lead [bank_lead [list $pin] $insertion]
    set buffer_delay [expr {$previous - $lead}]
    incr added
  }
  puts [format "Bank %s: registers %.1f ps ahead, %d buffers added, %.1f ps ahead now" \
    [get_full_name $pin] $first_lead $added $lead]
}

# Find the clock pins of the port registers of clk, the registers on paths from the data inputs or
# to the outputs, with the test controls held as in the functional mode
proc port_register_pins {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk tck}} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
      dict set cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set pins {}
  foreach pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $cells [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Arrival of clk at each register's clock pin at the slow corner, midway between early and late
proc clock_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners SS]]
  }
  return $arrivals
}

# Arrival at a buffer's input at the slow corner, with the arrivals brought up to date first
proc input_arrival {buffer} {
  set pin [get_pins -quiet "[$buffer getName]/A"]
  if {$pin eq ""} {
    return ""
  }
  sta::worst_slack_cmd max
  return [pin_arrival $pin]
}

# Name the first driver above a clock buffer that is not a buffer, the clock gate or the port's net
proc clock_source {buffer} {
  while {1} {
    set net [[$buffer findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set buffer [$driver getInst]
    if {![string match {BUF*} [[$buffer getMaster] getName]]} {
      return [$buffer getName]
    }
  }
}

# Tell whether a buffer up to four levels above a leaf was hung higher earlier in the pass
proc below_raised {leaf} {
  global raised_in_pass
  set node $leaf
  for {set up 1} {$up <= 4} {incr up} {
    set driver [[[$node findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set node [$driver getInst]
    if {[dict exists $raised_in_pass $node]} {
      return 1
    }
  }
  return 0
}

# Hang a late leaf's ancestor, up to three buffers above it, on a net one to three buffers higher
# whose driver stands within reach, where every port register below that ancestor stands more than
# the tolerance after the mean. The tree builder's branches to the north edge run up and down the
# spine through buffers with one load each, so a late leaf's own ancestors within reach of it lie
# on the same slow branch. Return 1 if a buffer was hung higher, and -1 if one above the leaf was
# hung higher earlier in the pass, which leaves the leaf's arrivals out of date.
proc raise_late_branch {leaf arrivals mean tolerance port_pins reach} {
  global dbu raised_in_pass
  set node $leaf
  for {set up 1} {$up <= 3} {incr up} {
    set driver [[[$node findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set node [$driver getInst]
    if {[dict exists $raised_in_pass $node]} {
      return -1
    }

    # Port registers below the ancestor
    set offsets {}
    foreach sink [branch_sinks [$node findITerm Y]] {
      if {[dict exists $arrivals $sink] && [lsearch -exact $port_pins $sink] >= 0} {
        lappend offsets [expr {[dict get $arrivals $sink] - $mean}]
      }
    }
    if {![llength $offsets] || [tcl::mathfunc::min {*}$offsets] <= $tolerance} {
      return 0
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]

    # Weigh the nets one to three buffers higher
    set node_arrival [input_arrival $node]
    lassign [$node getLocation] x y
    set best ""
    set best_offset $offset
    set buffer $node
    for {set level 1} {$level <= 3} {incr level} {
      set upper [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$upper eq "NULL" || ![string match {BUF*} [[[$upper getInst] getMaster] getName]]} {
        break
      }
      set buffer [$upper getInst]
      set upper_net [[$buffer findITerm A] getNet]
      set upper_driver [$upper_net getFirstOutput]
      set upper_arrival [input_arrival $buffer]
      if {$node_arrival eq "" || $upper_arrival eq "" || $upper_driver eq "NULL"} {
        break
      }
      lassign [[$upper_driver getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
        continue
      }
      set new_offset [expr {$offset - ($node_arrival - $upper_arrival)}]
      if {abs($new_offset) < abs($best_offset)} {
        set best $upper_net
        set best_offset $new_offset
      }
    }
    if {$best eq ""} {
      continue
    }

    # Hang it, and take out the buffers left with no load above its old place
    set input [$node findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $best
    while {[llength [$old_net getITerms]] == 1 && [$old_net getFirstOutput] ne "NULL"} {
      set old_driver [[$old_net getFirstOutput] getInst]
      set above [[$old_driver findITerm A] getNet]
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
      set old_net $above
    }
    dict set raised_in_pass $node 1
    puts [format "Port registers: %s hung on %s, %d registers from %.1f to %.1f ps from the mean" \
      [$node getName] [$best getName] [llength $offsets] $offset $best_offset]
    estimate_parasitics -placement
    return 1
  }
  return 0
}

# Move each port register of a late leaf that stands more than the tolerance after the mean onto
# the leaf net of the same gate whose registers stand nearest the mean, with that net's driver up to
# 40 um from the register. The far result registers' ancestors stand 168 to 188 um away, too far
# to hang their leaf buffers higher. Return the number of registers moved.
proc move_late_registers {leaf arrivals mean tolerance port_pins} {
  global dbu
  set block [ord::get_db_block]
  set source [clock_source $leaf]
  set own_net [[$leaf findITerm Y] getNet]
  set reach [expr {40.0 * $dbu}]

  # Leaf nets with their registers' mean arrival
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst eq $leaf || ![string match {BUF*} [[$inst getMaster] getName]] || [string match {clk_bank_*} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set total 0.0
    set count 0
    foreach load [$net getITerms] {
      if {[dict exists $arrivals $load]} {
        set total [expr {$total + [dict get $arrivals $load]}]
        incr count
      }
    }
    if {$count} {
      lappend candidates [list $inst $net [expr {$total / $count - $mean}]]
    }
  }

  set moved 0
  foreach iterm [$own_net getITerms] {
    if {![dict exists $arrivals $iterm] || [lsearch -exact $port_pins $iterm] < 0} {
      continue
    }
    set offset [expr {[dict get $arrivals $iterm] - $mean}]
    if {$offset <= $tolerance} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_offset $offset
    foreach candidate $candidates {
      lassign $candidate inst net new_offset
      lassign [$inst getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach || abs($new_offset) >= abs($best_offset) - 5.0} {
        continue
      }
      if {[clock_source $inst] ne $source} {
        continue
      }
      set best $net
      set best_offset $new_offset
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      puts [format "Port registers: %s moved from %s to %s, %.1f to %.1f ps from the mean" \
        [[$iterm getInst] getName] [$own_net getName] [$best getName] $offset $best_offset]
      incr moved
    }
  }
  if {$moved} {
    estimate_parasitics -placement
  }
  return $moved
}

# Bring the port registers of each leaf to within 20 ps of the mean arrival of all registers, since
# sign-off holds every port register to 45.5 ps of it. Delay an early leaf by a buffer ahead of its
# leaf buffer. Hang a late leaf's buffer on the net one or two buffers higher, up to 80 um from that
# net's driver, which skips the repeaters that the mending of slow nets put above it. Where no such
# net lies within reach, hang the late branch above the leaf higher, or else move the leaf's late
# registers onto a nearby leaf net.
step "Balancing the port registers"
set_wire_rc -clock -resistance 0.03 -capacitance 0.07
estimate_parasitics -placement
set port_pins [port_register_pins]
set tolerance 20.0
set reach [expr {80.0 * $dbu}]
set delayed 0
set raised 0
set rehung 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set raised_in_pass [dict create]
  set arrivals [clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

  # Group the port registers by leaf buffer
  set leaves [dict create]
  foreach pin $port_pins {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      dict lappend leaves [$driver getInst] [dict get $arrivals $pin]
    }
  }
  set changes 0
  set worst 0.0
  dict for {leaf times} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
    lassign [$leaf getLocation] x y
    if {$offset < -$tolerance} {
      delay_clock_pin [$leaf findITerm A] port_delay_$delayed $x $y
      incr delayed
      incr changes
    } elseif {$offset > $tolerance && ![below_raised $leaf]} {

      # Weigh the nets one and two buffers up
      set leaf_arrival [input_arrival $leaf]
      set best ""
      set best_offset $offset
      set buffer $leaf
      for {set level 1} {$level <= 2} {incr level} {
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set buffer [$driver getInst]
        set upper_arrival [input_arrival $buffer]
        set upper_net [[$buffer findITerm A] getNet]
        set upper_driver [$upper_net getFirstOutput]
        if {$leaf_arrival eq "" || $upper_arrival eq "" || $upper_driver eq "NULL"} {
          break
        }
        lassign [[$upper_driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
          puts [format "Port registers: %s stays, %s is %.0f um away" [$leaf getName] [[$upper_driver getInst] getName] [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]]
          break
        }
        set new_offset [expr {$offset - ($leaf_arrival - $upper_arrival)}]
        if {abs($new_offset) < abs($best_offset)} {
          set best $upper_net
          set best_offset $new_offset
        }
      }
      # Otherwise hang a late branch above the leaf higher, or move the leaf's late registers onto
      # nearer leaf nets
      set branch 0
      if {$best eq ""} {
        set branch [raise_late_branch $leaf $arrivals $mean $tolerance $port_pins $reach]
      }
      if {$branch == 1} {
        incr raised
        incr changes
      } elseif {$best eq "" && $branch == 0} {
        set moved [move_late_registers $leaf $arrivals $mean $tolerance $port_pins]
        incr changes $moved
        incr rehung $moved
      }
      if {$best ne ""} {
        set input [$leaf findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $best

        # Take out a buffer left with no load. A net that the clock port drives has no output
        # instance terminal and stays.
        set old_output [$old_net getFirstOutput]
        if {$old_output ne "NULL" && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy [$old_output getInst]
          odb::dbNet_destroy $old_net
        }
        estimate_parasitics -placement
        incr raised
        incr changes
      }
    }
  }
  puts [format "Port registers, pass %d: %d leaves, worst %.1f ps from the mean of %.1f ps, %d changed" \
    $pass [dict size $leaves] $worst $mean $changes]
  if {!$changes} {
    break
  }
}
puts "Port registers: $delayed leaves delayed, $raised raised, $rehung registers moved"
set_wire_rc -clock -layer M5
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
report_clock_tree 4_3_cts
report_stage 4_3_cts_aligned

# Hold the clock nets, because repair otherwise puts wire buffers on the trunks
set clock_nets [clock_network_nets]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
puts "Holding [llength $clock_nets] clock nets from repair"

# Repair slew and capacitance on the new nets, then setup. Keep the repeaters on long wires, of
# which setup repair here once removed 382 from the link.
step "Repairing setup"
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
report_stage 4_3_cts_setup

# Repair hold at both corners with 10 ps to spare. Flat timing across the banks reads hold a few ps
# worse than the banks' timing models do.
step "Repairing hold"
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
foreach net $clock_nets {
  $net setDoNotTouch 0
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_3_cts
report_clock_tree 4_3_cts

write_db $out/4_3_cts.odb
