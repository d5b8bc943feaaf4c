# One scan flop's enable moved off scan_en onto a net of its own
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set enable [[$block findInst [lindex [lsort $flops] 0]] findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block fault_scan_enable]
write_db $::env(FAULT_DB)
