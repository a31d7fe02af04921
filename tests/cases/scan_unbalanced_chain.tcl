# Bad scan stitch: thirty flops of bank chain 0 moved into chain 1

source [file join [file dirname [info script]] scan_walk.tcl]

set from [case_flops scan_in\[0\]]
set to [case_flops scan_in\[1\]]
set before [lindex $from 99]
set first [lindex $from 100]
set last [lindex $from 129]
set after [lindex $from 130]
set host [lindex $to 500]
set guest [lindex $to 501]
puts "Moving [$first getName] to [$last getName] into chain 1"

# Close the gap in chain 0
case_feed $after [case_output $before]

# Splice the run into chain 1
case_feed $first [case_output $host]
case_feed $guest [case_output $last]
