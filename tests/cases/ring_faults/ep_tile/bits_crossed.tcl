# Stage 2 of bits 3 and 4 fed from each other's channel repeaters. The ring nets are
# dont_touch, which is lifted first.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set inputs {}
set nets {}
foreach bit {3 4} {
  set input [[$block findInst "u_ring_south.stage\\\[$bit\\\]\$_DFF_P_"] findITerm D]
  lappend inputs $input
  lappend nets [$input getNet]
  [$input getNet] setDoNotTouch 0
}
foreach input $inputs net [lreverse $nets] {
  $input disconnect
  $input connect $net
}
write_db $::env(FAULT_DB)
