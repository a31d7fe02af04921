# Utilization, channel and Vt target check

# Usage: LEVEL=tag_bank DB=build/tag_bank/6_final.odb openroad -exit scripts/check_targets.tcl
# A CASE file, if given, is sourced after the database is read, to show that a bad database fails.

set level $::env(LEVEL)
if {$level ni {tag_bank llc_slice}} {
  puts "TARGETS FAIL: unknown level $level"
  exit 1
}
if {![file exists $::env(DB)]} {
  puts "TARGETS FAIL: no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying case $::env(CASE)"
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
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
set channel_limit 12.0
set slvt_limit 32.0
set banks_per_row 4

# Sort the instances: macros, logic cells and cells that carry no logic
set macros {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
            [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    lappend physical $inst
  } else {
    lappend cells $inst
  }
}
puts "Read [llength $cells] logic cells, [llength $physical] taps and fill cells and [llength $macros] macros of $level"
if {![llength $cells]} {
  puts "TARGETS FAIL: the database holds no logic cells"
  exit 1
}

# Check the bank's utilization: cells, taps and macros against the core, leaving out fill and decap cells,
# which only occupy what placement left free
if {$level eq "tag_bank"} {
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
  }
  foreach inst $physical {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [area_um2 [$inst getMaster]]}]
    }
  }
  foreach inst $macros {
    set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set free_utilization [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
  puts [format "  core %.0f um2, macros %.0f um2, cells %.0f um2, taps %.0f um2" $core_area $macro_area $cell_area $tap_area]
  puts [format "  cells and taps against the core less the macros: %.1f%%, for information" $free_utilization]

  # Take the target as met when the figure rounds to it, since it is given in whole percent
  verdict utilization [expr {abs($utilization - $utilization_target) < 0.5}] \
    [format "%.1f%% of the core in cells, taps and macros, target %.0f%%" $utilization $utilization_target]
}

# Check the plain channels between neighbouring banks of each row
if {$level eq "llc_slice"} {
  set rows [dict create]
  foreach macro $macros {
    set box [$macro getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$macro getName]]
  }
  set widest 0.0
  set complete 1
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    if {[llength $spans] != $banks_per_row} {
      set complete 0
    }
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set west [lindex $spans [expr {$i - 1}]]
      set east [lindex $spans $i]
      set gap [um [expr {[lindex $east 0] - [lindex $west 1]}]]
      set widest [expr {max($widest, $gap)}]
      puts [format "  channel at x = %.2f to %.2f um, y = %.2f um: %.2f um between %s and %s" \
        [um [lindex $west 1]] [um [lindex $east 0]] [um $row] $gap [string map {\\ {}} [lindex $west 2]] [string map {\\ {}} [lindex $east 2]]]
    }
  }
  verdict channels [expr {[dict size $rows] == 2 && $complete && $widest <= $channel_limit}] \
    [format "%d rows of %d banks, widest channel %.2f um, limit %.0f um" \
      [dict size $rows] $banks_per_row $widest $channel_limit]
}

# Count the Vt of each logic cell from its name
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $master
  }
}
if {[llength $unknown]} {
  puts "  [llength $unknown] cells of no known Vt: [lrange [lsort -unique $unknown] 0 4]"
}
set total [llength $cells]
set shares {}
foreach vt {R L SL} {
  lappend shares [format "%s %.1f%%" $vt [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts "  $total logic cells by Vt: [join $shares {, }]"
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
verdict slvt_share [expr {$slvt <= $slvt_limit && [llength $unknown] == 0}] \
  [format "%d of %d logic cells SLVT, %.1f%%, limit %.0f%%" [dict get $counts SL] $total $slvt $slvt_limit]

# Sum up
if {$failures} {
  puts "TARGETS FAIL: $failures checks failed"
  exit 1
}
puts "TARGETS PASS"
