# Floorplan and scan target check

# Usage: LEVEL=tag_bank DB=build/tag_bank/4_place.odb openroad -exit scripts/check_floorplan.tcl
# STAGE=global marks a database that is not legalised yet.
# A CASE file, if given, is sourced after the database is read, to show that a bad floorplan fails.

set level $::env(LEVEL)
read_db $::env(DB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying case $::env(CASE)"
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

# Targets from the specification
set utilization_target 53.0
set utilization_tolerance 3.0
set keepout_x 2.0
set keepout_y 1.08
set top_layer [dict get {tag_bank M5 llc_slice M7} $level]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
puts "Read [llength $cells] cells and [llength $macros] macros of $level"

# Check utilization of a partition
if {$level eq "tag_bank"} {
  set used 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of a %.0f um2 core, target %.0f%% within %.0f points" $utilization $core_area $utilization_target $utilization_tolerance]
}

# Check that a placement blockage covers each SRAM's keep-out
set srams [expr {$level eq "tag_bank" ? $macros : {}}]
set uncovered {}
foreach macro $srams {
  set box [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - int($keepout_x * $dbu) && [$area xMax] >= [$box xMax] + int($keepout_x * $dbu) &&
        [$area yMin] <= [$box yMin] - int($keepout_y * $dbu) && [$area yMax] >= [$box yMax] + int($keepout_y * $dbu)} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered [$macro getName]
  }
}
verdict keepout_blockages [expr {[llength $uncovered] == 0}] "[llength $uncovered] macros without a blockage over their keep-out [lrange $uncovered 0 4]"

# Check keep-outs around macros on a legalised placement
set legal [expr {![info exists ::env(STAGE)] || $::env(STAGE) ne "global"}]
set intruders {}
foreach macro $srams {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - int($keepout_x * $dbu)}]
  set x1 [expr {[$box xMax] + int($keepout_x * $dbu)}]
  set y0 [expr {[$box yMin] - int($keepout_y * $dbu)}]
  set y1 [expr {[$box yMax] + int($keepout_y * $dbu)}]
  foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
if {$legal} {
  verdict keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $keepout_x x $keepout_y um of a macro [lrange $intruders 0 4]"
} else {
  puts "NOTE  keepouts: global placement is not legalised, so only the blockages were checked"
}

# Find the edge that a pin lies on
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
    }
  }
  return none
}

# Edge of each port by name
if {$level eq "tag_bank"} {
  set sides {* south}
} else {
  set sides {
    req_* west link_in_* west link_out_* east rsp_* north
    apb_* south pclk south presetn south tck south trst_n south tms south tdi south tdo south
    scan_* south clk south rst_n south
  }
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set wanted none
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set edge [pin_edge $bterm]
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge, wanted $wanted"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "$pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# Check macro orientations
set wrong {}
if {$level eq "tag_bank"} {
  set tags {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    set orient [$macro getOrient]
    if {$master eq "fakeram_256x128"} {
      lappend tags [list [lindex [$macro getLocation] 0] [$macro getName] $orient]
    } elseif {$master eq "fakeram_256x64" && $orient ne "MY"} {
      lappend wrong "[$macro getName] $orient, wanted MY"
    } elseif {$master eq "fakeregfile_128x64" && $orient ne "R0"} {
      lappend wrong "[$macro getName] $orient, wanted R0"
    }
  }
  foreach tag [lsort -integer -index 0 $tags] wanted {MY R0 MY R0} {
    if {[lindex $tag 2] ne $wanted} {
      lappend wrong "[lindex $tag 1] [lindex $tag 2], wanted $wanted"
    }
  }
  set expected 7
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach macro $macros {
    set lower [expr {[[$macro getBBox] yMax] <= $middle}]
    set wanted [expr {$lower ? "MX" : "R0"}]
    if {[$macro getOrient] ne $wanted} {
      lappend wrong "[$macro getName] [$macro getOrient], wanted $wanted"
    }
  }
  set expected 8
}
verdict macros [expr {[llength $wrong] == 0 && [llength $macros] == $expected}] \
  "[llength $macros] of $expected macros, [llength $wrong] turned wrong [lrange $wrong 0 4]"

# Check the spacing of every macro pair, since abutting pin edges break the M4 spacing rule. The
# floorplan's 1.08 um gaps come out at 1.06 um once the macros snap to the track grid.
set macro_spacing 1.0
set closest {}
set closest_gap 1e9
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
    set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
    set gap [um [expr {max($dx, $dy)}]]
    if {$gap < $closest_gap} {
      set closest_gap $gap
      set closest "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
verdict macro_spacing [expr {[llength $macros] > 1 && $closest_gap >= $macro_spacing - 1e-6}] \
  [format "closest macros %s, %.2f um apart, at least %.2f um" $closest $closest_gap $macro_spacing]

# Check the plain channels between banks in each row
if {$level eq "llc_slice"} {
  set channel_limit 12.0
  set rows [dict create]
  foreach macro $macros {
    set box [$macro getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set widest 0.0
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  verdict channels [expr {[dict size $rows] == 2 && $widest <= $channel_limit}] \
    [format "%d rows of banks, widest channel %.2f um, limit %.0f um" [dict size $rows] $widest $channel_limit]
}

# Check that every flip-flop is a scan flop, but the TAP's, which clear asynchronously
set plain {}
set scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
    lappend plain "[$inst getName] $master"
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops, [llength $plain] plain flops without an asynchronous clear [lrange $plain 0 4]"

# Check the routing layers set by the flow and used by pins
set layer_settings 0
set layer_ok 1
set layer_map "tag_bank M5 llc_slice M7"
foreach script [glob flow/*.tcl] {
  # Skip the other level's own scripts, which are named after it
  set other [expr {$level eq "tag_bank" ? "llc_slice" : "tag_bank"}]
  if {[string match "$other.*" [file tail $script]]} {
    continue
  }
  set text [read [open $script]]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_routing_layers\s.*-signal\s+M2-(\S+)} $line -> upper]} {
      continue
    }
    incr layer_settings
    set resolved [expr {$upper eq $top_layer || [string first $layer_map $line] >= 0}]
    if {$upper eq {$top_layer} && [string first "set top_layer \[dict get {$layer_map} \$level\]" $text] >= 0} {
      set resolved 1
    }
    if {!$resolved} {
      puts "  $script: $line"
      set layer_ok 0
    }
  }
}
set layer_ok [expr {$layer_ok && $layer_settings > 0}]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string match M* $layer] && [string range $layer 1 end] > [string range $top_layer 1 end]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict routing_layers [expr {$layer_ok && [llength $high_pins] == 0}] \
  "$layer_settings routing-layer settings in the flow, all up to $top_layer: [expr {$layer_ok ? "yes" : "no"}], [llength $high_pins] pins above it [lrange $high_pins 0 4]"

# Sum up
if {$failures} {
  puts "FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN PASS"
