# One of the seven schedule macros taken out, about 5 points less on the same core
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    break
  }
}
write_db $::env(FAULT_DB)
