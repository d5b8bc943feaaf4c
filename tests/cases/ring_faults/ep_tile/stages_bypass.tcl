# The output buffer of bit 100 fed straight from ring_in[100], around both stages
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm {ring_out[100]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set input [[$iterm getInst] findITerm A]
  }
}
$input disconnect
$input connect [[$block findBTerm {ring_in[100]}] getNet]
write_db $::env(FAULT_DB)
