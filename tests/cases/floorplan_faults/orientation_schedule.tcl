# Schedule macro 2 turned to R0, its pins away from the channel it shares with macro 3
read_db $::env(FAULT_SOURCE)
set macro [[ord::get_db_block] findInst {u_sched.g_macro\[2\].u_sram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus LOCKED
write_db $::env(FAULT_DB)
