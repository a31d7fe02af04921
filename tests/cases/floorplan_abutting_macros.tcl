# Bad floorplan: the history macro moved up against the age macro

set block [ord::get_db_block]
set age ""
set history ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {[string match -nocase *age* [$inst getName]]} {
    set age $inst
  } else {
    set history $inst
  }
}
set location [$history getLocation]
$history setPlacementStatus PLACED
$history setLocation [lindex $location 0] [expr {[[$age getBBox] yMin] - [[$history getMaster] getHeight]}]
