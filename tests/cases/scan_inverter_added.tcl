# Bad scan stitch: an inverter between two flops of bank chain 3, so that the chain inverts once
# more than its flop count says

source [file join [file dirname [info script]] scan_walk.tcl]

set block [ord::get_db_block]
set flops [case_flops scan_in\[3\]]
set from [lindex $flops 400]
set to [lindex $flops 401]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_case_inverter]
$inverter setLocation {*}[$to getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect [case_output $from]
set net [odb::dbNet_create $block scan_case_inverted]
[$inverter findITerm Y] connect $net
case_feed $to $net
puts "Inverting between [$from getName] and [$to getName]"
