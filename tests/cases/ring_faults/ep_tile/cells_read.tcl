# A NAND2 in the top reading bits 10 and 11 between the stages. The ring nets are
# dont_touch, which is lifted first.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
foreach bit {10 11} {
  [$block findNet ring_upper_$bit] setDoNotTouch 0
}
set gate [odb::dbInst_create $block [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R] fault_ring_reader]
[$gate findITerm A] connect [$block findNet ring_upper_10]
[$gate findITerm B] connect [$block findNet ring_upper_11]
[$gate findITerm Y] connect [odb::dbNet_create $block fault_ring_read]
write_db $::env(FAULT_DB)
