# Bad grid: one M9 strap of each rail in eight, halfway between the bump columns, so that no bump
# has a strap of its rail under it

set block [ord::get_db_block]
foreach name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] $box]
      }
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $boxes] {
    if {$index % 8 != 4} {
      odb::dbSBox_destroy [lindex $entry 1]
    }
    incr index
  }
  puts "Kept [expr {($index + 7) / 8}] of $index M9 straps of $name"
}
