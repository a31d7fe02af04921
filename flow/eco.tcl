# Repair on the routed database

source flow/settings.tcl
source flow/$level.corners.tcl

set top_layer [dict get {tag_bank M5 llc_slice M7} $level]

# Run one of three steps, each in a session of its own: extract the routed database, repair it,
# or extract the repaired database. After an extraction in the same session, the detailed router
# found several hundred thousand violations on wires that it had drawn clean.
set eco_step $::env(ECO_STEP)
set route_db $::env(ECO_FROM)
set eco_db $::env(ECO_TO)
read_corner_views {SS FF}
if {$eco_step eq "extract_after"} {
  read_db $out/$eco_db.odb
} else {
  read_db $out/$route_db.odb
}
read_built_constraints
if {$level eq "llc_slice"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Extract, report and stop
if {$eco_step ne "repair"} {
  set name [dict get [list extract_before ${eco_db}_before extract_after $eco_db] $eco_step]
  step "Extracting $name"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out/$name.spef
  }
  read_built_constraints
  report_stage $name
  report_check_types -max_slew -max_capacitance -violators > $out/${name}_electrical.rpt
  exit
}

# Estimate every net first, then read the routed database's parasitics at both corners over the
# estimates, so that a net that repair changes gets a new estimate. In the first round, estimate on
# placement, because slew repair cannot build a tree from the global routes of some nets
# (RSZ-0074). That estimate runs straight between the pins, and a routed net that detours round a
# macro reads faster than it is: repair read 0 ps on a bank that then routed at -190 ps. In later
# rounds, estimate on an incremental global route, which follows the detour, and leave slew repair
# out.
set eco_round $::env(ECO_ROUND)
set_parasitics
if {$eco_round == 1} {
  estimate_parasitics -placement
} else {
  global_route -start_incremental
  estimate_parasitics -global_routing
}
foreach corner {SS FF} {
  read_spef -corner $corner $out/${eco_db}_before.spef
}

# Read the constraints again on the extracted parasitics. The ports' delays count from the register
# whose clock arrives nearest the mean, and chosen without wires that register came about 100 ps
# after the mean at the slice.
read_built_constraints
report_stage ${eco_db}_read

# Measure, from the second round on, how much better the global-route estimate reads the endpoints
# that fail on extraction than extraction does, then read the extracted parasitics again. On R29's
# third round, the estimate read the MBIST checkerboard's path into a macro's write data at +8.1 ps
# where extraction read -15.3 ps, because its long nets round the macros extract slower, and repair
# on the estimate left that path alone.
proc estimate_optimism {} {
  global out eco_db
  set extracted [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    dict set extracted [get_property $path_end endpoint] [get_property $path_end slack]
  }
  estimate_parasitics -global_routing
  set worst 0.0
  set worst_name ""
  dict for {endpoint slack} $extracted {
    set estimated [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    if {$estimated - $slack > $worst} {
      set worst [expr {$estimated - $slack}]
      set worst_name [get_full_name $endpoint]
    }
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $out/${eco_db}_before.spef
  }
  puts [format "ECO: %d endpoints fail on extraction, the estimate reads %s %.1f ps better" [dict size $extracted] $worst_name $worst]
  return $worst
}
set optimism 0.0
if {$eco_round > 1} {
  set optimism [estimate_optimism]
  report_stage ${eco_db}_reread
}

# Remember each cell's master and place, and each net's pins
set block [ord::get_db_block]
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

# Buffer each output port that its driver reaches with no buffer between. The scan stitch joins
# each chain's end lockup latch straight to its port, and repair buffered all but one of them.
proc buffer_bare_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$count -net_name port_buffer_net_$count

    # Place it at the port
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "Ports: [$bterm getName] driven by [$driver getName], buffered by [$buffer getName]"
    incr count
  }
  puts "Ports: $count output ports buffered"
}

# Find the nets whose loads' slew at SS exceeds the threshold in ps, other than clock nets, with
# their slow load pins
proc slow_slew_nets {threshold} {
  set_max_transition $threshold [current_design]
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set clock_names [dict create]
  foreach net [clock_network_nets] {
    dict set clock_names [$net getName] 1
  }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $clock_names $net_name]} {
      continue
    }
    if {![dict exists $nets $net_name] || $pin_name ni [dict get $nets $net_name]} {
      dict lappend nets $net_name $pin_name
    }
  }
  puts "Slew: [dict size $nets] nets with loads over $threshold ps"
  return $nets
}

# Find each net on a failing path at SS whose wire takes more than the threshold from driver to a
# load, where a macro stands between them, and put one repeater halfway along the way round the
# macro's lower edge. The resizer places its repeaters on a straight tree between the pins, so it
# never splits such a net where its wire runs. Treat a net whose loads exceed the slew threshold
# the same way, and where no macro stands between, put the repeater halfway along the L-shaped
# path to the slow loads.
proc repeat_detours {threshold buffer_cell slew_nets} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Macro outlines in um
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }

  # Slow wires on failing paths
  set slow [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        lassign $previous driver driver_arrival
        if {[get_property $driver direction] eq "output" && $arrival - $driver_arrival > $threshold} {
          dict set slow [get_full_name [get_nets -of_objects $pin]] [get_full_name $driver]
        }
      }
      set previous [list $pin $arrival]
    }
  }
  puts "Detours: [dict size $slow] slow nets on failing paths"

  # Slow nets by slew, with their drivers
  set slew_loads [dict create]
  dict for {net_name pins} $slew_nets {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    dict set slow $net_name [get_full_name $driver]
    dict set slew_loads $net_name $pins
  }

  set repeated 0
  dict for {net_name driver_name} $slow {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set driver_box [[[sta::sta_to_db_pin [get_pins $driver_name]] getInst] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $units}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $units}]

    # Far loads: a macro stands between them and the driver
    set far_pins {}
    set far_x 0.0
    set far_y 0.0
    set channel_y 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      set blocked 0
      foreach macro $macros {
        lassign $macro left bottom right top
        if {$left > min($x, $driver_x) && $right < max($x, $driver_x) && $bottom < min($y, $driver_y) && $top > max($y, $driver_y)} {
          set blocked 1
          set channel_y [expr {min($channel_y, $bottom - 2.0)}]
        }
      }
      if {$blocked} {
        lappend far_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
      }
    }
    if {[llength $far_pins]} {
      set far_x [expr {$far_x / [llength $far_pins]}]
      set far_y [expr {$far_y / [llength $far_pins]}]

      # Walk half the way down from the driver, across under the macros and up to the far loads
      set down [expr {$driver_y - $channel_y}]
      set across [expr {abs($far_x - $driver_x)}]
      set up [expr {$far_y - $channel_y}]
      set half [expr {($down + $across + $up) / 2.0}]
      set direction [expr {$far_x > $driver_x ? 1.0 : -1.0}]
      if {$half <= $down} {
        set location [list $driver_x [expr {$driver_y - $half}]]
      } elseif {$half <= $down + $across} {
        set location [list [expr {$driver_x + $direction * ($half - $down)}] $channel_y]
      } else {
        set location [list $far_x [expr {$channel_y + $half - $down - $across}]]
      }
    } elseif {[dict exists $slew_loads $net_name]} {
      set far_pins [dict get $slew_loads $net_name]
      foreach pin_name $far_pins {
        set box [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getBBox]
        set far_x [expr {$far_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set far_y [expr {$far_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
      }
      set far_x [expr {$far_x / [llength $far_pins]}]
      set far_y [expr {$far_y / [llength $far_pins]}]

      # Walk half the L-shaped way, upright first unless a macro stands above or below the driver
      set across [expr {$far_x - $driver_x}]
      set upright [expr {$far_y - $driver_y}]
      set half [expr {(abs($across) + abs($upright)) / 2.0}]
      set upright_first 1
      foreach macro $macros {
        lassign $macro left bottom right top
        if {$left < $driver_x && $right > $driver_x && $bottom < max($far_y, $driver_y) && $top > min($far_y, $driver_y)} {
          set upright_first 0
        }
      }
      set x_sign [expr {$across >= 0 ? 1.0 : -1.0}]
      set y_sign [expr {$upright >= 0 ? 1.0 : -1.0}]
      if {$upright_first && $half <= abs($upright)} {
        set location [list $driver_x [expr {$driver_y + $y_sign * $half}]]
      } elseif {$upright_first} {
        set location [list [expr {$driver_x + $x_sign * ($half - abs($upright))}] $far_y]
      } elseif {$half <= abs($across)} {
        set location [list [expr {$driver_x + $x_sign * $half}] $driver_y]
      } else {
        set location [list $far_x [expr {$driver_y + $y_sign * ($half - abs($across))}]]
      }
    } else {
      continue
    }
    set pins [get_pins $far_pins]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
      -buffer_name detour_$repeated -net_name detour_net_$repeated

    # Place it by hand, since insert_buffer -location needs a detailed placer set up in the session
    set repeater ""
    foreach iterm [[[sta::sta_to_db_pin [get_pins [lindex $far_pins 0]]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set repeater [$iterm getInst]
      }
    }
    lassign $location x y
    $repeater setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $repeater setPlacementStatus PLACED
    puts [format "Detours: %s, %s, %d far loads, %.0f um of way, repeater at (%.1f, %.1f)" $net_name [$repeater getName] [llength $far_pins] [expr {2 * $half}] {*}$location]
    incr repeated
  }
  puts "Detours: $repeated repeaters"
}

# Buffer the bank's bare output ports and repeat its detours and slow-slew nets, from the second
# round on, with the slew threshold 10% under the limit, as for repair_design. Set up the detailed
# placer first, with every cell held, because insert_buffer needs it and stops with a
# floating-point exception without. The slice's ports all have buffers, some after a bank's pin.
if {$level eq "tag_bank" && $eco_round > 1} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  buffer_bare_outputs BUFx4_ASAP7_75t_R
  repeat_detours 40 BUFx4_ASAP7_75t_R [slow_slew_nets 288]
  report_stage ${eco_db}_detours
}

# Estimate every net on the global route before repair, from the second round on. Over the
# extracted parasitics, repair estimated a net that it changed near its placement estimate, and
# read +10.9 ps on a path that the routed bank put at -39.8 ps and the global-route estimate at
# -45.3 ps.
if {$eco_round > 1} {
  estimate_parasitics -global_routing
  report_stage ${eco_db}_global
}

# Repair slew and capacitance, then setup at SS, then hold at FF without breaking setup. The
# resizer keeps the extracted parasitics of the nets that it leaves alone and needs the wire
# estimates only to size new repeaters.
if {$eco_round == 1} {
  global_route -start_incremental
}
set clock_nets [clock_network_nets]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
# Repair slew and capacitance at the bank only. At the slice, slew repair put 526 repeaters on
# 384 nets, and the detailed router still had 11,800 violations after its second pass, where a
# whole route of the slice has 4,900 after its first.
if {$level eq "tag_bank" && $eco_round == 1} {
  step "Repairing slew and capacitance"
  repair_design -slew_margin 10 -cap_margin 10
}
# Repair setup in the rounds on global-route estimates with a margin of 5 ps, and the estimate's
# optimism on top. The final stage's fill and extraction took 1.2 ps from a round that had routed at
# +1.2 ps.
set setup_margin [expr {$eco_round > 1 ? 5 + $optimism : 0}]

# Run a repair command. Where the resizer stops because a net's global route misses some of its
# pins (RSZ-0074), run it again without buffering and cloning, which build trees from the global
# routes, and with sizing alone.
proc repair_sizing_on_unrouted {name args} {
  global out eco_db
  set repair_log $out/${eco_db}_${name}.log
  utl::teeFileBegin $repair_log
  set failed [catch {repair_timing {*}$args} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set file [open $repair_log]
  set text [read $file]
  close $file
  if {![regexp {RSZ-0074\] .* net '([^']+)'} $text -> net_name]} {
    error "repair stopped: $message"
  }
  puts "ECO: the global route of $net_name misses some of its pins, repairing again by sizing alone"
  repair_timing {*}$args -skip_buffering -skip_gate_cloning
}

step [format "Repairing setup with a margin of %.1f ps" $setup_margin]
repair_sizing_on_unrouted setup -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -max_passes 200

# Read the extracted parasitics again for hold repair, from the second round on. The global-route
# estimate reads hold at FF 14.5 ps worse than extraction, and a hold buffer that it called for on
# an input port's path broke setup by 5.8 ps.
if {$eco_round > 1} {
  foreach corner {SS FF} {
    read_spef -corner $corner $out/${eco_db}_before.spef
  }
  report_stage ${eco_db}_setup
}
step "Repairing hold"
repair_sizing_on_unrouted hold -hold -hold_margin 8 -max_buffer_percent 5
foreach net $clock_nets {
  $net setDoNotTouch 0
}
report_stage ${eco_db}_repaired

# Legalize the new and resized cells alone, holding every other cell where it is
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[footprint [lindex [dict get $before_cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells moved or changed footprint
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
set removed [expr {[dict size $before_cells] - ([llength [$block getInsts]] - $added)}]
puts "ECO: $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets to route again"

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
foreach net [clock_network_nets] {
  dict set clock_names [$net getName] 1
}
proc add_data_nets {inst} {
  global touched clock_names
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $clock_names [$net getName]]} {
      dict set touched [$net getName] $net
    }
  }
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
      if {$other ne $inst && [$other_box xMin] <= [$box xMax] && [$other_box xMax] >= [$box xMin]} {
        add_data_nets $other
        incr neighbours
      }
    }
  }
}
puts "ECO: [dict size $touched] nets to route again with those of $neighbours abutting cells"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets again, globally for their guides and then in detail. The detailed router
# leaves a net without guides unrouted.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {[dict size $touched]} {
  step "Routing the changes"
  global_route -end_incremental -allow_congestion -congestion_report_file $out/${eco_db}_congestion.rpt

  # Route in detail, with the router's messages also in a log of their own. If a pin is left
  # without an access point, take the wires off its cell's nets as well and route again, up to
  # three times.
  set attempt 1
  while {1} {
    set router_log $out/${eco_db}_detail_route_$attempt.log
    utl::teeFileBegin $router_log
    set failed [catch {detailed_route -output_drc $out/${eco_db}_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    set file [open $router_log]
    set text [read $file]
    close $file
    if {!$failed} {
      break
    }
    if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> cell]} {
      error "detailed route failed: $message"
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
      error "detailed route failed on $cell, which the database does not hold"
    }
    puts "ECO: routing the nets of $cell again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr attempt
  }
}
check_antennas -report_file $out/${eco_db}_antennas.rpt
write_db $out/$eco_db.odb
if {![design_is_routed -verbose]} {
  file rename -force $out/$eco_db.odb $out/${eco_db}_unrouted.odb
  error "the design has unrouted nets after the ECO"
}
