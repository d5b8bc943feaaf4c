# Signal routing allowed up to M7, one layer above the partition's limit
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
write_db $::env(FAULT_DB)
