# Slice power grid

source flow/settings.tcl

read_db $out/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# M9 and M8 straps in VDD and VSS pairs, eight pairs for each bump pitch, one of them centred on
# every bump column and row. Each rail's bumps are 100 um apart, so the current spreads sideways
# over these two layers, and the straps take most of both. pdngen counts these offsets from the
# die's origin, not the core's.
set m8_width 2.0
set top_pitch [expr {$bump_pitch / 8}]
set m9_offset [expr {$bump_x - $m9_width - $top_spacing / 2}]
set m8_offset [expr {$bump_y - $m8_width - $top_spacing / 2}]

# M6 pairs every 5.4 um over the slice's own rows
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tag_bank"} {
    set bank_box [$inst getBBox]
  }
}
set bank_middle [expr {([$bank_box yMin] + [$bank_box yMax]) / 2.0 / $dbu}]
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset [expr {fmod($bank_middle - $m6_spacing / 2 - $m6_width - $core_y, $m6_pitch)}]

# Cross each bank's M5 supply pins around their middle with five M6 pairs 1.35 um apart. The grid
# analysis feeds each block pin at its middle, and a pin 0.12 um wide drops several mV over the few
# um to the next strap otherwise. These straps take the place of the slice's M6 straps over the bank.
set bank_pairs 5
set bank_pair_pitch 1.35
set bank_height [expr {([$bank_box yMax] - [$bank_box yMin]) / double($dbu)}]
set bank_m6_offset [expr {$bank_height / 2 - ($bank_pairs - 1) / 2.0 * $bank_pair_pitch - $m6_width - $m6_spacing / 2}]

# Rails on M1 and M2, M5 straps over the slice's own rows, M6 and M7 across the banks, with an M7
# pair every 5.4 um, since the drop from the M8 straps down to the banks' pins dominates. Space the M5
# pairs 10.8 um apart, because each carries a via stack from M2 whose M3 and M4 pads the detailed
# router must route round; at 2.7 um they took part in most of the first pass's M3 violations,
# and the slice's own logic draws only a few milliwatts.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset

# Vias, with the cut pitches the kit's rules need above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the banks' M5 supply pins to their own M6 straps and those to the M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells tag_bank -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M6 -width $m6_width -spacing $m6_spacing -pitch $bank_pair_pitch -offset $bank_m6_offset -number_of_straps $bank_pairs
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
