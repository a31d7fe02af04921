# Slice floorplan

source flow/settings.tcl
source flow/scan_swap.tcl

# Read the netlist
read_abstracts
read_timing_views SS
read_verilog $out/1_synth.v
link_design llc_slice
set_dont_use $dont_use
read_sdc constraints/llc_slice.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the banks by master and number them by their generate index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tag_bank" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index [$inst getName]
  }
}
if {[dict size $banks] != 8} {
  error "expected eight banks, found [dict size $banks]"
}
set bank_master [[$block findInst [dict get $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Outline: 690 um wide, with two rows of four banks, 12 um channels, a spine between the rows, a
# 35 um strip along the south edge and a 10 um strip along the north edge. The spine is at least
# 40 um and as much more as puts the two rows' bank centres a whole number of 5.4 um M6 pitches
# apart (41.85 um for banks 141.75 um tall).
# A 1.08 um margin keeps the supply straps clear of the pins. The channel is 222 sites (11.988 um)
# and the east and west strips are whole sites, so that the banks need no snapping, which widened
# a 12.0 um channel to 12.04 um.
set die_width 690.0
set site_width 0.054
set channel [expr {floor(12.0 / $site_width) * $site_width}]
set spine [expr {ceil(($bank_height + 40.0) / 5.4 - 1e-6) * 5.4 - $bank_height}]
set south_strip 35.0
set north_strip 10.0
set edge_strip [expr {round(($die_width - 4 * $bank_width - 3 * $channel) / 2 / $site_width) * $site_width}]
set die_height [expr {$south_strip + 2 * $bank_height + $spine + $north_strip}]
set margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.2f x %.2f um, banks %.2f x %.2f um, east and west strips %.2f um" \
  $die_width $die_height $bank_width $bank_height $edge_strip]

# Banks 0 to 3 in the south row, mirrored about the x axis so that their pins face the spine,
# banks 4 to 7 in the north row, west to east
set lower_y $south_strip
set upper_y [expr {$south_strip + $bank_height + $spine}]
dict for {index name} $banks {
  set column [expr {$index % 4}]
  set x [expr {$edge_strip + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep cells 1.08 um from the banks
set halo 1.08
dict for {index name} $banks {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - int($halo * $dbu)}] [expr {[$box yMin] - int($halo * $dbu)}] \
    [expr {[$box xMax] + int($halo * $dbu)}] [expr {[$box yMax] + int($halo * $dbu)}]
}

# Keep logic out of the channels and the east and west strips, but let repair buffers in
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]]
  $blockage setSoft
}
foreach y [list $lower_y $upper_y] {
  set top [expr {$y + $bank_height}]
  soft_blockage 0 $y $edge_strip $top
  soft_blockage [expr {$die_width - $edge_strip}] $y $die_width $top
  for {set column 1} {$column < 4} {incr column} {
    set x [expr {$edge_strip + $column * ($bank_width + $channel) - $channel}]
    soft_blockage $x $y [expr {$x + $channel}] $top
  }
}

# Rows, end caps and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Port names by group, each group in bit order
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

# Spread ports evenly over a stretch of one edge, in the order given: M6 on the west and east
# edges, M7 on the south and north edges
proc spread_pins {names edge from to} {
  global die_width die_height
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set along $from
  foreach name $names {
    if {$edge in {west east}} {
      set x [expr {$edge eq "west" ? 0 : $die_width}]
      place_pin -pin_name $name -layer M6 -location [list $x $along] -pin_size {0.6 0.032} -force_to_die_boundary
    } else {
      set y [expr {$edge eq "south" ? 0 : $die_height}]
      place_pin -pin_name $name -layer M7 -location [list $along $y] -pin_size {0.032 0.6} -force_to_die_boundary
    }
    set along [expr {$along + $step}]
  }
}

# Mesh stop and link entry on the west edge, the link entry level with the spine
set spine_bottom [expr {$lower_y + $bank_height}]
set spine_top [expr {$spine_bottom + $spine}]
spread_pins [port_names {req_valid req_ready req_opcode* req_pc* req_addr*}] west [expr {$spine_bottom - 60}] [expr {$spine_bottom - 4}]
spread_pins [port_names {link_in_valid link_in_flit*}] west [expr {$spine_bottom - 2}] [expr {$spine_top + 18}]

# Link exit on the east edge, level with the spine
spread_pins [port_names {link_out_valid link_out_flit*}] east [expr {$spine_bottom - 2}] [expr {$spine_top + 18}]

# Data-array port on the north edge, above the egress at the centre. Put rsp_ready in the middle
# of the results, because it selects the load of every result register under those pins, and at
# one end of the 240 um it missed by 90 ps.
set centre [expr {$die_width / 2}]
set result_pins [port_names {rsp_valid rsp_hit rsp_way* rsp_state* rsp_victim_valid rsp_victim_way* rsp_victim_state* rsp_victim_tag* rsp_error* rsp_opcode* rsp_addr*}]
set port_order [linsert $result_pins [expr {[llength $result_pins] / 2}] rsp_ready]
spread_pins $port_order north [expr {$centre - 120}] [expr {$centre + 120}]

# Clock in the middle of the south edge, scan to its west, reset, JTAG and APB to its east
spread_pins clk south $centre $centre
spread_pins [port_names {scan_en scan_mode scan_in* scan_out*}] south 20 [expr {$centre - 10}]
spread_pins rst_n south [expr {$centre + 6}] [expr {$centre + 6}]
spread_pins [port_names {tck trst_n tms tdi tdo}] south [expr {$centre + 14}] [expr {$centre + 30}]
spread_pins [port_names {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}] south [expr {$centre + 40}] [expr {$die_width - 20}]

# Scan flip-flops
swap_scan_flops

# Find free sites for hand-placed registers. Each register takes the row's orientation and keeps
# clear of the taps and of the registers placed before it.
set site_width_dbu [expr {int(round($site_width * $dbu))}]
proc rows_between {low high} {
  global dbu
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set y [lindex [$row getOrigin] 1]
    set height [[$row getSite] getHeight]
    if {$y >= $low * $dbu && $y + $height <= $high * $dbu} {
      lappend found [list $y $row]
    }
  }
  return [lsort -integer -index 0 $found]
}

proc occupied {y} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc place_register {inst row x} {
  global site_width_dbu occupancy
  set y [lindex [$row getOrigin] 1]
  set width [[$inst getMaster] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set x [expr {$row_x + int(round(double($x - $row_x) / $site_width_dbu)) * $site_width_dbu}]
  if {![dict exists $occupancy $y]} {
    dict set occupancy $y [occupied $y]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $occupancy $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {$row_x + int(ceil(double([lindex $span 1] - $row_x) / $site_width_dbu)) * $site_width_dbu}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupancy $y [list $x [expr {$x + $width}]]
}
set occupancy [dict create]

# Find a register bank by name, in bit order
proc registers_named {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      lappend found [list [expr {$index eq "" ? -1 : $index}] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count registers matching $pattern, found [llength $found]"
  }
  set registers {}
  foreach item [lsort -integer -index 0 $found] {
    lappend registers [lindex $item 1]
  }
  return $registers
}

# Place the link's two register stages inside the spine, the first near a third and the second
# near two thirds of the width, as blocks of 20 rows with a free row and a free register width
# between registers, in bit order from the spine's south edge, so that the port-to-stage,
# stage-to-stage and stage-to-port spans are each about 230 um of buffered wire.
set link_rows 20
set link_columns 15
set spine_rows [rows_between [expr {$spine_bottom + $halo + 0.27}] [expr {$spine_top - $halo - 0.27}]]
set first_row [expr {([llength $spine_rows] - 2 * $link_rows) / 2}]
foreach {stage fraction} {link_middle 1 link_out 2} {
  set registers [registers_named "^${stage}_(?:flit\\\[(\\d+)\\\]|valid())_reg\$" 297]
  set pitch [expr {2 * [[[lindex $registers 0] getMaster] getWidth]}]
  set left [expr {int($die_width * $fraction / 3.0 * $dbu) - $link_columns * $pitch / 2}]
  set index 0
  foreach inst $registers {
    set row [lindex $spine_rows [expr {$first_row + 2 * ($index / $link_columns)} ] 1]
    place_register $inst $row [expr {$left + ($index % $link_columns) * $pitch}]
    incr index
  }
  puts "Placed the $stage stage's [llength $registers] registers at [format %.0f [expr {$left / double($dbu)}]] um"
}

# Place the ingress head's registers in the spine below the first link stage, beside the request
# bus's per-bank valid registers, which the placer puts near 250 um between the banks. The dispatch
# decision reads the head's bank bits and those valid registers, and loads every head register.
# Left to the placer, the head stood by the mesh-stop ports at the west end, and the decision's
# load enable came back about 180 um through five buffers to it.
set head [concat \
  [registers_named {^dispatch_addr\[(\d+)\]_reg$} 40] \
  [registers_named {^dispatch_pc\[(\d+)\]_reg$} 11] \
  [registers_named {^dispatch_opcode\[(\d+)\]_reg$} 4]]
set head_columns 14
set pitch [expr {2 * [[[lindex $head 0] getMaster] getWidth]}]
set left [expr {int(250.0 * $dbu) - $head_columns * $pitch / 2}]
set index 0
foreach inst $head {
  set row [lindex $spine_rows [expr {$first_row - 4 - 2 * ($index / $head_columns)}] 1]
  place_register $inst $row [expr {$left + ($index % $head_columns) * $pitch}]
  incr index
}
puts "Placed the ingress head's [llength $head] registers at [format %.0f [expr {$left / double($dbu)}]] um"

# Place each result output's register in the north strip, under its pin, alternating between the
# strip's two top rows, so that the long wire over the upper banks lies before the register
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# The cell that drives a register's D input, if it drives no other cell. Before the scan stitch
# the register's scan input shares the net.
proc data_cell {register} {
  set net [[$register findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $register} {
      continue
    }
    if {![$iterm isOutputSignal] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      return ""
    }
    set driver $inst
  }
  return $driver
}

# Place each result register's D-input cell, its load multiplexer, in the row below it. Left to
# the placer, the multiplexers stood in the spine by the FIFO, and rsp_ready's select crossed the
# upper banks three times on its way to them and on to the registers.
set strip_rows [rows_between [expr {$die_height - $north_strip + $halo}] [expr {$die_height - $margin}]]
set north_rows [lrange $strip_rows end-1 end]
set data_rows [lrange $strip_rows end-3 end-2]
set placed 0
set data_cells 0
foreach name $result_pins {
  set inst [port_register $name]
  if {$inst eq ""} {
    error "no register drives the output $name"
  }
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [lindex $north_rows [expr {$placed % 2}] 1]
  place_register $inst $row [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
  set data [data_cell $inst]
  if {$data ne ""} {
    place_register $data [lindex $data_rows [expr {$placed % 2}] 1] [expr {$pin_x - [[$data getMaster] getWidth] / 2}]
    incr data_cells
  }
  incr placed
}
puts "Placed $placed result registers under their pins and $data_cells of their D-input cells below them"

# Save the floorplan
report_design_area
write_db $out/2_floorplan.odb
