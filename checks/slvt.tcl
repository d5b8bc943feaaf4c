# Share of SLVT cells in a level's own standard cells
set level $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/6_final.odb"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set limit 28.0

if {![file exists $database]} {
  puts "FAIL slvt: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Cells that carry logic
# Taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER) are left out. Their
# number follows the core area and the fill step, not the netlist, and would move the
# share between stages of the same netlist. Macros and partitions are not cells.
set cells 0
set slvt 0
set physical 0
set physical_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set is_slvt [string match *_SL [$master getName]]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    incr physical
    incr physical_slvt $is_slvt
    continue
  }
  incr cells
  incr slvt $is_slvt
}
if {$cells == 0} {
  puts "FAIL slvt: $database has no standard cells"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "%s: SLVT %.2f%% (at most %.0f%%), %d of %d cells, %d taps, fill and decap left out (%d of them SLVT)" \
  $level $share $limit $slvt $cells $physical $physical_slvt]
if {$share > $limit} {
  puts [format "FAIL slvt: %s has %.2f%% SLVT cells, over %.0f%%" $level $share $limit]
  exit 1
}
puts "$level: SLVT share passed in $database"
