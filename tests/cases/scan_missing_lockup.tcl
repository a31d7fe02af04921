# Bad scan stitch: a lockup latch that feeds a flop taken out of its chain

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [llength [[[$inst findITerm Q] getNet] getBTerms]] == 0} {
    lappend names [$inst getName]
  }
}
set latch [$block findInst [lindex [lsort -dictionary $names] 0]]
puts "Removing lockup latch [$latch getName]"

# Join the latch's loads to its input
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch
odb::dbNet_destroy $output
