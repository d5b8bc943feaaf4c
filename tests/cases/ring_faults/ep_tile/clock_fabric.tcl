# Stage 1 of bit 7 clocked by fabric_clk
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set clock [[$block findInst "u_ring_north.stage\\\[7\\\]\$_DFF_P_"] findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm fabric_clk] getNet]
write_db $::env(FAULT_DB)
