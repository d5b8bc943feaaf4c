# Exchange band moved 8 rows south, which widens the channel under clusters 0 and 1 to about 14 um
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set exchange [$block findInst u_exchange]
lassign [$exchange getLocation] x y
$exchange setPlacementStatus PLACED
$exchange setLocation $x [expr {$y - 8 * 270}]
$exchange setPlacementStatus LOCKED
write_db $::env(FAULT_DB)
