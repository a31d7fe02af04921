# Bad scan stitch: two neighbouring flops of bank chain 2 swapped, so that the chain no longer
# matches its description

source [file join [file dirname [info script]] scan_walk.tcl]

set flops [case_flops scan_in\[2\]]
set before [lindex $flops 599]
set first [lindex $flops 600]
set second [lindex $flops 601]
set after [lindex $flops 602]
puts "Swapping [$first getName] and [$second getName]"

# Stitch before, second, first, after
case_feed $second [case_output $before]
case_feed $first [case_output $second]
case_feed $after [case_output $first]
