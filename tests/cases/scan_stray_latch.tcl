# Bad scan stitch: a latch that stands in no chain

set block [ord::get_db_block]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_case_stray]
$latch setLocation 0 0
$latch setPlacementStatus PLACED
puts "Adding latch [$latch getName]"
