# Bad scan stitch: the slice's chains 0 and 1 crossed over at bank 0, so that each passes the
# other's bank chain

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tag_bank" && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    set bank $inst
  }
}
set first [$bank findITerm scan_in\[0\]]
set second [$bank findITerm scan_in\[1\]]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Crossing the scan inputs of [$bank getName]"
