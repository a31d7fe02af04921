#!/usr/bin/env tclsh
# Bump feed points for sign-off

# Usage: tclsh scripts/write_bumps.tcl > signoff/llc_slice.bumps.toml
# The bump grid is the one flow/settings.tcl gives the power grid and the IR check.

set die_width 690.0
set die_height 350.1
set pad_size 16.0
set points_per_pad 5

# Read the grid's figures from the flow's settings, so that both stay alike
set settings [open [file join [file dirname [info script]] .. flow settings.tcl]]
foreach line [split [read $settings] \n] {
  if {[regexp {^set (bump_pitch|bump_x|bump_y|m9_width|top_spacing) ([0-9.]+)$} $line -> name value]} {
    set $name $value
  }
}
close $settings
foreach name {bump_pitch bump_x bump_y m9_width top_spacing} {
  if {![info exists $name]} {
    error "flow/settings.tcl does not set $name"
  }
}

# Place each bump's points on its rail's M9 strap, spread over the pad's height
set strap_offset [expr {($m9_width + $top_spacing) / 2}]
set step [expr {$pad_size / ($points_per_pad - 1)}]
set points [dict create VDD {} VSS {}]
for {set i 0} {$bump_x + $i * $bump_pitch < $die_width} {incr i} {
  for {set j 0} {$bump_y + $j * $bump_pitch < $die_height} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set side [expr {$net eq "VDD" ? -1 : 1}]
    set x [expr {$bump_x + $i * $bump_pitch + $side * $strap_offset}]
    for {set k 0} {$k < $points_per_pad} {incr k} {
      set y [expr {$bump_y + $j * $bump_pitch - $pad_size / 2 + $k * $step}]
      dict lappend points $net [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
}

# Write the table
puts "# Slice bump feed points, written by scripts/write_bumps.tcl: do not edit"
puts "# Each bump feeds its rail's M9 strap at five points over its 16 um pad."
puts "\[power\]"
dict for {net list} $points {
  puts "sources.$net = \["
  foreach point $list {
    puts "  $point,"
  }
  puts "\]"
}
