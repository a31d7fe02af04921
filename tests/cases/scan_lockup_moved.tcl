# Bad scan stitch: the lockup latch at the end of bank chain 1 moved 30 um from its flop

set latch [[ord::get_db_block] findInst scan_lockup_1_end]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$latch getLocation] x y
$latch setLocation [expr {$x + 30 * $dbu}] $y
puts "Moving [$latch getName] 30 um east"
