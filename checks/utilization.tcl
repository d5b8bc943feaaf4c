# Utilization of a hardened partition: standard cells and macros over the core
set level $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/6_final.odb"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# Target and tolerance in percent
set targets {ep_cluster 46.0 ep_exchange 44.0}
set tolerance 2.0
if {![dict exists $targets $level]} {
  puts "FAIL utilization: no utilization target for $level"
  exit 1
}
set target [dict get $targets $level]

if {![file exists $database]} {
  puts "FAIL utilization: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# Taps, clock and repair buffers count. Fill and decap are LEF class CORE SPACER in
# ASAP7 and are left out, so the figure does not change when the rows are filled.
set cell_area 0.0
set cell_count 0
set tap_count 0
set skipped 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    incr macro_count
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]} {
    incr skipped
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}
set core_area [area [$block getCoreArea]]
if {$core_area <= 0 || $cell_count == 0 || $macro_count == 0} {
  puts "FAIL utilization: $database has no core, cells or macros to measure"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: utilization %.2f%% (target %.0f%% within %.0f points), cells %.0f um2 (%d with %d taps), macros %.0f um2 (%d), core %.0f um2, %d fill and decap left out" \
  $level $utilization $target $tolerance $cell_area $cell_count $tap_count $macro_area $macro_count $core_area $skipped]
if {abs($utilization - $target) > $tolerance} {
  puts [format "FAIL utilization: %s is at %.2f%%, more than %.0f points from %.0f%%" $level $utilization $tolerance $target]
  exit 1
}
puts "$level: utilization passed in $database"
