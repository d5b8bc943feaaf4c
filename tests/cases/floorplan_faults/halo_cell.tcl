# A buffer moved to 1 um east of schedule macro 0
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [[$block findInst {u_sched.g_macro\[0\].u_sram.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro xMax] + $dbu}] [expr {[$macro yMin] + 10 * $dbu}]
    break
  }
}
write_db $::env(FAULT_DB)
