# A scan flop taken off its chain: its scan input left open
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect
write_db $::env(FAULT_DB)
