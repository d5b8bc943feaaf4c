# Cluster 2 moved 1.08 um east, so the channel west of it is about 13.1 um
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set cluster [$block findInst u_cluster2]
lassign [$cluster getLocation] x y
$cluster setPlacementStatus PLACED
$cluster setLocation [expr {$x + 1080}] $y
$cluster setPlacementStatus LOCKED
write_db $::env(FAULT_DB)
