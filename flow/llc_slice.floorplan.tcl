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
# 35 um strip along the south edge and a 10 um strip along the north edge. The spine is 40.5 um
# rather than 40, so that the two rows' bank centres lie a whole number of 5.4 um M6 pitches apart.
# A 1.08 um margin keeps the supply straps clear of the pins. The channel is 222 sites (11.988 um)
# and the east and west strips are whole sites, so that the banks need no snapping, which widened
# a 12.0 um channel to 12.04 um.
set die_width 690.0
set site_width 0.054
set channel [expr {floor(12.0 / $site_width) * $site_width}]
set spine 40.5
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

# Data-array port on the north edge, above the egress at the centre
set centre [expr {$die_width / 2}]
spread_pins [port_names {rsp_valid rsp_ready rsp_hit rsp_way* rsp_state* rsp_victim_valid rsp_victim_way* rsp_victim_state* rsp_victim_tag* rsp_error* rsp_opcode* rsp_addr*}] north [expr {$centre - 120}] [expr {$centre + 120}]

# Clock in the middle of the south edge, scan to its west, reset, JTAG and APB to its east
spread_pins clk south $centre $centre
spread_pins [port_names {scan_en scan_mode scan_in* scan_out*}] south 20 [expr {$centre - 10}]
spread_pins rst_n south [expr {$centre + 6}] [expr {$centre + 6}]
spread_pins [port_names {tck trst_n tms tdi tdo}] south [expr {$centre + 14}] [expr {$centre + 30}]
spread_pins [port_names {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}] south [expr {$centre + 40}] [expr {$die_width - 20}]

# Scan flip-flops
swap_scan_flops

# Save the floorplan
report_design_area
write_db $out/2_floorplan.odb
