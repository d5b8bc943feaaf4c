# Core cut by 30 um at the north, which puts the same cells and macros on less area
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {30 * [$block getDbUnitsPerMicron]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $cut}]]
write_db $::env(FAULT_DB)
