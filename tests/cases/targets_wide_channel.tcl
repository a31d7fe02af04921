# Bad channel: the easternmost bank of the upper row moved 2 um east

set block [ord::get_db_block]
set east {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$east eq "" || [$box yMin] > [[$east getBBox] yMin] ||
      ([$box yMin] == [[$east getBBox] yMin] && [$box xMin] > [[$east getBBox] xMin])} {
    set east $inst
  }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
