# Slice finish on the repaired database

source flow/settings.tcl
source flow/llc_slice.corners.tcl

# Run one of two steps of a round, each in a session of its own: repair the last routed and
# extracted database once more and route it, or extract the result. The repair stage found the
# detailed router's work in a session that had extracted unreliable. The first round starts from
# the repair stage's database, and the last round writes 5_4_finish.
set finish_step $::env(FINISH_STEP)
set finish_round $::env(FINISH_ROUND)
set last_round $::env(FINISH_ROUNDS)
if {$finish_round == 1} {
  set from_db 5_3_eco
} else {
  set from_db 5_4_finish_[expr {$finish_round - 1}]
}
if {$finish_round == $last_round} {
  set finish_db 5_4_finish
} else {
  set finish_db 5_4_finish_$finish_round
}
read_corner_views {SS FF}
if {$finish_step eq "extract"} {
  read_db $out/$finish_db.odb
} else {
  read_db $out/$from_db.odb
}
read_built_constraints
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Hold the banks' input pins to the cells' 320 ps slew limit. Their timing models carry no limit of
# their own, and R35's final slice had 355 of them over it, up to 875 ps at SS.
set_max_transition 320 [current_design]

# Extract, report and stop
if {$finish_step eq "extract"} {
  step "Extracting $finish_db"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$finish_db.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out/$finish_db.spef
  }
  read_built_constraints
  report_stage $finish_db
  report_check_types -max_slew -max_capacitance -violators > $out/${finish_db}_electrical.rpt
  exit
}

# Find the signal nets named in a detailed router's violation report
set block [ord::get_db_block]
proc violating_nets {report} {
  global block
  set nets [dict create]
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return $nets
}

# Take the wires off nets, keeping their guides
proc strip_wires {nets} {
  set count 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "Finish: wires taken off $count nets"
}

# Read the repair stage's extracted parasitics over placement estimates, so that a net that this
# step changes gets a new estimate
# Estimate changed clock wires with the values that the tree stage fitted to a routed slice.
set_parasitics
set_wire_rc -clock -resistance 0.03 -capacitance 0.07
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/$from_db.spef
}
read_built_constraints
report_stage ${finish_db}_read

# Remember each cell's master and place, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Name a master's footprint. A swap between threshold voltages keeps the footprint, the place and
# the wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_[RLS]+$} $master {}]
}

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Move each register whose clock pin reads over 60 ps of slew at SS beside its clock net's driver.
# The placer put a pclk status synchronizer flop in the spine, 133 um from its leaf buffer in the
# south strip, and its clock pin read 177.8 ps at TT against the limit of 60 ps.
step "Moving registers with slow clock pins"
set edited [dict create]
set moved 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= 60.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set driver [[$iterm getNet] getFirstOutput]
  if {[[$inst getMaster] isBlock] || $driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  foreach moved_iterm [$inst getITerms] {
    if {[$moved_iterm getNet] ne "NULL" && [[$moved_iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set edited [[$moved_iterm getNet] getName] [$moved_iterm getNet]
    }
  }
  puts [format "Finish: %s from (%.1f, %.1f) to its clock driver %s at (%.1f, %.1f), %.1f ps" \
    [$inst getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [[$driver getInst] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $slew]
  incr moved
}
puts "Finish: $moved registers moved"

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

# Offset of each port register's clk arrival at SS from their mean, in ps
proc port_offsets {pins} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners SS]]
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get $arrivals $pin]}]
  }
  set mean [expr {$total / [llength $pins]}]
  set offsets [dict create]
  foreach pin $pins {
    dict set offsets $pin [expr {[dict get $arrivals $pin] - $mean}]
  }
  return $offsets
}

# Clock buffer that drives a pin's net, or NULL
proc clock_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Hang the highest clock buffer whose port registers all stand more than 25 ps after their mean
# at SS, and some more than 40 ps, on the net above its driver, which takes one buffer out of
# their way. Sign-off holds every port register to 45.5 ps of the mean. On R33's routed slice
# the ingress spare entry's registers stood 30 to 59 ps after the mean under one BUFx12 that
# drives 13 leaves across 60 um of the spine.
step "Hanging late clock branches higher"
set port_pins [port_register_pins]
set offsets [port_offsets $port_pins]
set below [dict create]
dict for {pin offset} $offsets {
  set buffer [clock_driver $pin]
  while {$buffer ne "NULL"} {
    dict lappend below $buffer $offset
    set buffer [clock_driver [$buffer findITerm A]]
  }
}
set late [dict create]
dict for {buffer times} $below {
  if {[tcl::mathfunc::min {*}$times] > 25.0 && [tcl::mathfunc::max {*}$times] > 40.0} {
    dict set late $buffer 1
  }
}
set raised {}
foreach buffer [dict keys $late] {
  set parent [clock_driver [$buffer findITerm A]]
  if {$parent eq "NULL" || [dict exists $late $parent]} {
    continue
  }
  set above [[$parent findITerm A] getNet]
  set input [$buffer findITerm A]
  set times [dict get $below $buffer]
  puts [format "Finish: %s, %d port registers at +%.1f to +%.1f ps, from the net of %s onto %s" \
    [$buffer getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [$parent getName] [$above getName]]
  dict set edited [[$input getNet] getName] [$input getNet]
  dict set edited [$above getName] $above
  $input disconnect
  $input connect $above
  lappend raised $buffer
}

# Estimate again, read the extracted parasitics again, and estimate the edited nets alone on
# placement. An edit after the estimate leaves its nets marked for estimation, which the resizer
# then refuses (EST-0104), and the extracted parasitics of a net whose pins moved or changed no
# longer fit it.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/$from_db.spef
}
read_built_constraints
dict for {name net} $edited {
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} {
    error "the timer does not hold the edited net $name"
  }
  est::estimate_parasitic_net $sta_net
}
puts "Finish: [dict size $edited] edited nets estimated on placement"
if {[llength $raised]} {
  set offsets [port_offsets $port_pins]
  set over 0
  dict for {pin offset} $offsets {
    if {abs($offset) > 40.0} {
      incr over
    }
  }
  puts "Finish: [llength $raised] clock buffers hung higher, $over port registers now more than 40 ps from the mean"
}

# Repair slew and capacitance, setup at SS and hold at FF on the extracted parasitics, with the
# clock nets held. Leave pins unswapped: a swapped pin keeps its net's parasitics under the old
# pin's name, which the timer then no longer sees. On R33's slice the repair stage's pin swaps hid
# the wire of a net that crosses bank 5 and 6's channel, and it read +0.4 ps where extraction
# read -66.5 ps.
#
# Repair setup with 25 ps to spare in the first round, whose new repeaters the resizer places on
# straight estimates: on R34's slice those read 10 to 25 ps better than their routes extracted,
# with 5 ps to spare. Resize alone in later rounds, which keeps the routed wires, with 10 ps to
# spare. Keep 15 ps of hold at FF, since a raised branch put a scan path 9 ps under its estimate.
if {$finish_round == 1} {
  set setup_options {-setup_margin 25}
} else {
  set setup_options {-setup_margin 10 -skip_buffering -skip_gate_cloning}
}
set clock_nets [clock_network_nets]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
step "Repairing slew and capacitance"
repair_design -slew_margin 10 -cap_margin 10
step "Repairing setup"
repair_timing -setup -skip_pin_swap {*}$setup_options -repair_tns 100 -skip_buffer_removal -max_passes 200
step "Repairing hold"
repair_timing -hold -skip_pin_swap -hold_margin 15 -max_buffer_percent 5
foreach net $clock_nets {
  $net setDoNotTouch 0
}
report_stage ${finish_db}_repaired

# Legalize the new, resized and moved cells alone, holding every other cell where it is
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $before_cells $name] master location orient
  if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find every net whose pins changed or whose cells moved or changed footprint
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name]} {
    incr added
  } else {
    lassign [dict get $before_cells $name] master location orient
    if {[list [footprint $master] $location $orient] eq $now} {
      continue
    }
    incr changed
    set x [expr {([lindex $now 1 0] - [lindex $location 0]) / 1000.0}]
    set y [expr {([lindex $now 1 1] - [lindex $location 1]) / 1000.0}]
    if {abs($x) + abs($y) > 20.0} {
      puts [format "Finish: %s moved by (%.1f, %.1f) um" $name $x $y]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "Finish: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

# Add the data nets of the cells that abut a new or changed cell in its row. On the slice the
# detailed router stopped with DRT-1231 (a pin without access point) on an untouched register
# beside a new hold buffer.
set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows "[$box yMin] [expr {[$box xMin] / $bucket}]" $inst
}
set clock_names [dict create]
foreach net $clock_nets {
  dict set clock_names [$net getName] 1
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location orient
    if {[list [footprint $master] $location $orient] eq [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
  }
  set box [$inst getBBox]
  set first [expr {[$box xMin] / $bucket - 1}]
  set last [expr {[$box xMax] / $bucket + 1}]
  for {set column $first} {$column <= $last} {incr column} {
    set key "[$box yMin] $column"
    if {![dict exists $rows $key]} {
      continue
    }
    foreach other [dict get $rows $key] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMin] > [$box xMax] || [$other_box xMax] < [$box xMin]} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $clock_names [$net getName]]} {
          dict set touched [$net getName] $net
        }
      }
      incr neighbours
    }
  }
}
puts "Finish: [dict size $touched] nets to route again with those of $neighbours abutting cells"

# Add every net in a violation that the last route left. The repair stage's incremental route
# stopped at 151 violations on R33's slice, and its passes no longer changed them. Routed again from
# their guides, the same nets came out clean.
set violating [violating_nets $out/${from_db}_drc.rpt]
puts "Finish: [dict size $violating] nets in the last route's violations"
set touched [dict merge $touched $violating]
strip_wires $touched

# Route the changes globally for their guides. The detailed router leaves a net without guides
# unrouted.
step "Routing the changes globally"
global_route -end_incremental -allow_congestion -congestion_report_file $out/${finish_db}_congestion.rpt

# Route in detail. If a pin is left without an access point, take the wires off its cell's nets
# too, and if violations remain, take the wires off the nets in them, and route again, up to four
# times in all. Keep each attempt's report.
set attempt 1
set violations 0
while {1} {
  step "Routing in detail, attempt $attempt"
  set report $out/${finish_db}_drc_$attempt.rpt
  file delete -force $report
  set router_log $out/${finish_db}_detail_route_$attempt.log
  utl::teeFileBegin $router_log
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  utl::teeFileEnd
  set file [open $router_log]
  set text [read $file]
  close $file
  set violating [violating_nets $report]
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  if {!$failed && $violations == 0} {
    break
  }
  if {$attempt == 4} {
    if {$failed} {
      error "detailed route failed: $message"
    }
    break
  }
  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> cell]} {
      error "detailed route failed: $message"
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
      error "detailed route failed on $cell, which the database does not hold"
    }
    puts "Finish: routing the nets of $cell again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set violating [$net getName] $net
      }
    }
  } else {
    puts "Finish: $violations violations left, routing their nets again"
  }
  strip_wires $violating
  incr attempt
}
puts "Finish: $violations violations left after $attempt attempts"
if {[file exists $report]} {
  file copy -force $report $out/${finish_db}_drc.rpt
}
check_antennas -report_file $out/${finish_db}_antennas.rpt
write_db $out/$finish_db.odb
if {![design_is_routed -verbose]} {
  file rename -force $out/$finish_db.odb $out/${finish_db}_unrouted.odb
  error "the design has unrouted nets after the finish"
}
