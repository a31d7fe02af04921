# Bank scan input gates

source flow/settings.tcl

read_db $out/4_2_scan.odb
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# Take each bank's scan inputs through an AND gate with scan_en, so that outside shift the banks
# see 0 there and the slice's functional flops that end the chains do not toggle them
step "Gating the banks' scan inputs with scan_en"
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tag_bank" || ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    continue
  }
  set enable [[$inst findITerm scan_en] getNet]
  if {$enable eq "NULL"} {
    error "bank [$inst getName] has no scan_en net"
  }
  for {set m 0} {$m < 4} {incr m} {
    set pin [$inst findITerm scan_in\[$m\]]
    set chain_net [$pin getNet]
    if {$chain_net eq "NULL"} {
      error "scan_in\[$m\] of bank [$inst getName] is not connected"
    }

    # Place the gate at the bank pin; legalisation moves it out of the bank's halo
    set name scan_gate_[expr {4 * $index + $m}]
    set gate [odb::dbInst_create $block $gate_master $name]
    set box [$pin getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED

    set gated_net [odb::dbNet_create $block ${name}_out]
    $pin disconnect
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated_net
    $pin connect $gated_net
    incr gates
  }
}
if {$gates != 32} {
  error "gated $gates bank scan inputs, expected 32"
}
puts "Gated $gates bank scan inputs"

# Legalise the gates
step "Placing $gates scan input gates"

# Release the result registers' D-input cells that the floorplan placed, so that the tree and
# routing stages may size them
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released hand-placed cells"
detailed_placement
check_placement -verbose

write_db $out/4_2_scan.odb
