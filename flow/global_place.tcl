# Global placement

source flow/settings.tcl

read_timing_views SS
read_db $out/3_pdn.odb
set_dont_use $dont_use
set_parasitics

# Read the functional constraints and stop on a name that matches nothing
step "Checking constraints, macros and supplies"
utl::redirectStringBegin
read_sdc constraints/$level.func.sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {not found|matches nothing} $sdc_messages]} {
  error "the constraints name objects that are not in the design"
}

# Stop on an endpoint or port without constraint. An asynchronous input has no input delay and
# is bounded by set_max_delay alone, which check_setup still lists, so such items pass when a
# bounded path reaches them. An endpoint that no path reaches at all (a tied or unstitched scan
# output) is listed as a note.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc bounded_from {port} {
  return [llength [find_timing_paths -from [get_ports $port] -path_delay max]]
}
proc bounded_to {object} {
  return [llength [find_timing_paths -to $object -path_delay max]]
}
utl::redirectStringBegin
check_setup -verbose
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
set unconstrained 0
set section ""
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    if {![string match "*missing set_input_delay*" $section] && ![string match "unconstrained endpoint*" $section]} {
      puts "Unconstrained: $section"
      incr unconstrained
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $section]} {
    if {![bounded_from $name]} {
      puts "Unconstrained input $name"
      incr unconstrained
    }
  } elseif {[string match "unconstrained endpoint*" $section]} {
    set object [get_pins -quiet [escaped $name]]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[bounded_to $object]} {
      continue
    }
    if {[llength [find_timing_paths -to $object -path_delay max -unconstrained]]} {
      puts "Unconstrained endpoint $name"
      incr unconstrained
    } else {
      puts "Note: no path reaches $name"
    }
  }
}
if {$unconstrained} {
  error "check_setup found $unconstrained unconstrained items"
}

# Stop on a macro that is not fixed, inside the core, on the grid and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set edge [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}
puts "Checked [llength $macros] macros"

# Stop on an instance with an open supply pin, or a supply net with floating shapes
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are open"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Place for timing and routability
step "Placing globally"
global_placement -timing_driven -routability_driven -density 0.65

# Lift the floorplan's density caps, which only global placement reads as such: the legaliser
# takes any placement blockage for a hard one. A hard blockage reads a density of 0 and stays.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
# Release the registers that the floorplan placed by hand, so that legalisation and repair may
# adjust them
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
write_db $out/4_1_global_place.odb

# Report timing at the slow corner
step "Reporting"
estimate_parasitics -placement
report_worst_slack -max
report_tns
