# Bad scan stitch: a bank scan input driven straight by its chain, without the scan_en gate

set block [ord::get_db_block]
set gate [$block findInst scan_gate_5]
puts "Removing scan input gate [$gate getName]"

# Join the gate's load to its chain input
set input [[$gate findITerm A] getNet]
set output [[$gate findITerm Y] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $gate
odb::dbNet_destroy $output
