# Logic cells in name order moved to their SLVT variants until 28.5% of them are SLVT
read_db $::env(FAULT_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } else {
    lappend logic [list [$inst getName] $inst]
  }
}
set wanted [expr {int(ceil(0.285 * ([llength $logic] + $slvt)))}]
foreach entry [lsort -index 0 $logic] {
  if {$slvt >= $wanted} {
    break
  }
  set inst [lindex $entry 1]
  set variant [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
  if {$variant ne "NULL" && [$inst swapMaster $variant]} {
    incr slvt
  }
}
write_db $::env(FAULT_DB)
