# A third flop and its inverter in bit 200, between the lower repeater and stage 2.
# The ring nets are dont_touch, which is lifted first.
read_db $::env(FAULT_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set stage2 [$block findInst "u_ring_south.stage\\\[200\\\]\$_DFF_P_"]
set data [$stage2 findITerm D]
set from [$data getNet]
$from setDoNotTouch 0
$data disconnect

set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_ring_flop]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] fault_ring_inverter]
[$flop findITerm CLK] connect [[$stage2 findITerm CLK] getNet]
[$flop findITerm D] connect $from
set middle [odb::dbNet_create $block fault_ring_q]
[$flop findITerm QN] connect $middle
[$inverter findITerm A] connect $middle
set to [odb::dbNet_create $block fault_ring_d]
[$inverter findITerm Y] connect $to
$data connect $to
write_db $::env(FAULT_DB)
