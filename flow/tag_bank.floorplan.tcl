# Tag bank floorplan

source flow/settings.tcl
source flow/scan_swap.tcl

# Read the netlist
read_abstracts
read_timing_views SS
read_verilog $out/1_synth.v
link_design tag_bank
set_dont_use $dont_use
read_sdc constraints/tag_bank.func.sdc

# Outline: 160.38 um wide for the macro columns and 525 rows tall for 53% utilization at the routed
# database (see the specification's Bank outline), with a 1.08 um margin that keeps the M5 straps
# clear of the pins
set die_width 160.38
set die_height 141.75
set margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set tags [macros_of fakeram_256x128]
set arrays [macros_of fakeram_256x64]
set predictor [macros_of fakeregfile_128x64]
set age [lsearch -inline -regexp $arrays {(?i)age}]
set history [lsearch -inline -regexp $arrays {(?i)hist}]
if {[llength $tags] != 4 || [llength $predictor] != 1 || $age eq "" || $history eq ""} {
  error "expected four tag macros, an age and a history macro and a predictor, found $tags $arrays $predictor"
}
puts "Tag macros: $tags"
puts "Age: $age, history: $history, predictor: $predictor"

# Stand the tag macros against the north edge, away from the spine, in two facing pairs. The kit
# puts every pin on a macro's west edge, so the west macro of each pair is flipped about the
# y axis (MY) and both pin edges face the 20 um column between them.
set column 20.0
set pair_gap 1.08
lassign [macro_size [lindex $tags 0]] tag_width tag_height

# Start one M4 track lower than flush, because place_macro rounds the macros up onto the track grid.
set tag_y [expr {$core_top - $tag_height - 0.048}]
set x $core_left
foreach {left right} $tags {
  place_macro -macro_name $left -location [list $x $tag_y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $tag_width + $column}] $tag_y] -orientation R0
  set x [expr {$x + 2 * $tag_width + $column + $pair_gap}]
}

# Stack age over history in the third pair, and face them with the predictor at the east edge.
# Leave a gap between age and history, because abutting pin edges gave an M4 spacing violation at
# the age macro's lowest pin.
set stack_gap 1.08
lassign [macro_size $age] array_width array_height
place_macro -macro_name $age -location [list $x [expr {$tag_y + $tag_height - $array_height}]] -orientation MY
place_macro -macro_name $history -location [list $x [expr {$tag_y + $tag_height - 2 * $array_height - $stack_gap}]] -orientation MY
lassign [macro_size $predictor] predictor_width predictor_height
place_macro -macro_name $predictor \
  -location [list [expr {$core_right - $predictor_width}] [expr {$tag_y + $tag_height - $predictor_height}]] -orientation R0
puts [format "Third column: %.2f um" [expr {$core_right - $predictor_width - $x - $array_width}]]

# Fix the macros
foreach name [concat $tags $age $history $predictor] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep cells 2 um clear of the macros' east and west edges, where the pins are reached, and 1.08 um of the others
set halo_x 2.0
set halo_y 1.08
foreach name [concat $tags $age $history $predictor] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - int($halo_x * $dbu)}] [expr {[$box yMin] - int($halo_y * $dbu)}] \
    [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]
}

# Rows, end caps and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Ports on the spine edge: inputs to the west of the clock, outputs to the east
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread ports evenly over a stretch of the south edge, in the order given
proc spread_pins {names from to} {
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set x $from
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.6} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set inputs [port_names {rst_n req_* train_in_* cfg_* mbist_enable mbist_valid mbist_write mbist_addr* mbist_invert mbist_checker mbist_clear scan_en scan_mode scan_in*}]
set outputs [port_names {rsp_* train_out_* sts_* mbist_fail* scan_out*}]
set middle [expr {$die_width / 2}]
spread_pins $inputs [expr {$margin + 2}] [expr {$middle - 2}]
spread_pins clk $middle $middle
spread_pins $outputs [expr {$middle + 2}] [expr {$die_width - $margin - 2}]

# Scan flip-flops
swap_scan_flops

# Cap the density of each tag column. Over a tag macro only M5 is free, so the column's own
# wiring and every net that leaves it must run through the column and out of its mouth. A full
# column also draws in logic that joins both columns, which is then wired across the macros.
set column_density 40
foreach {west east} $tags {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$core yMax]]
  $blockage setMaxDensity $column_density
}

# Save the floorplan
report_design_area
write_db $out/2_floorplan.odb
