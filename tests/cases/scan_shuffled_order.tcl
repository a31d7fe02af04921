# Bad scan stitch: two hundred flops of bank chain 1 stitched in order of name, not of place

source [file join [file dirname [info script]] scan_walk.tcl]

set flops [case_flops scan_in\[1\]]
set run [lrange $flops 300 499]
set after [lindex $flops 500]
set net [[[lindex $run 0] findITerm SI] getNet]
set shuffled [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $run]
puts "Stitching [llength $shuffled] flops of chain 1 by name"

# Stitch the run again in its new order
foreach flop $shuffled {
  case_feed $flop $net
  set net [case_output $flop]
}
case_feed $after $net
