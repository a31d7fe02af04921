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

# Estimate every net on placement first, then read the routed database's parasitics at both
# corners over the estimates, so that a net that repair changes gets a new estimate. That estimate
# runs straight between the pins, and a routed net that detours round a macro reads faster than
# it is: repair read 0 ps on a bank that then routed at -190 ps.
set_parasitics
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/${eco_db}_before.spef
}

# Read the constraints again on the extracted parasitics. The ports' delays count from the register
# whose clock arrives nearest the mean, and chosen without wires that register came about 100 ps
# after the mean at the slice.
read_built_constraints
report_stage ${eco_db}_read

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

# Repair slew and capacitance, then setup at SS, then hold at FF without breaking setup. The
# resizer keeps the extracted parasitics of the nets that it leaves alone and needs the wire
# estimates only to size new repeaters.
global_route -start_incremental
set clock_nets [clock_network_nets]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
# Repair slew and capacitance at the bank only. At the slice, slew repair put 526 repeaters on
# 384 nets, and the detailed router still had 11,800 violations after its second pass, where a
# whole route of the slice has 4,900 after its first.
if {$level eq "tag_bank"} {
  step "Repairing slew and capacitance"
  repair_design -slew_margin 10 -cap_margin 10
}
step "Repairing setup"
repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_passes 200
step "Repairing hold"
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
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
