# Placement preconditions for sign-off
# Every failure is counted and the session ends with an error if there is any.
source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Constraints of one mode
# A warning while an SDC is read means that a name in it matched nothing.
set mode $::env(CHECK_MODE)
set sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
if {![file exists $sdc]} {
  error "$mode: no SDC $sdc"
}
foreach file [list $sdc $::env(CLOCK_SDC_FILE)] {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts $log
  if {$status} {
    fail "$mode: $file does not read: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {WARNING STA} $line]} {
      fail "$mode: $line"
    }
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would
# leave every register behind a gate unclocked in shift. Holding the gates' SE at 0
# here lets the clock through, as the open gate does on silicon.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks
set log [sta::redirect_string_end]
puts $log
if {[regexp {Warning} $log]} {
  fail "$mode: check_setup reports unconstrained or unclocked timing"
}
report_slack slow

if {$mode ne "func"} {
  if {[llength $failures]} {
    error "[llength $failures] $mode checks failed"
  }
  puts "all $mode checks passed"
  exit
}

# Macros
# Inside the core, on the manufacturing grid, fixed, in an orientation their LEF
# allows, and clear of every other macro.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set allowed [list R0 R180 MX MY]
  if {![$master getSymmetryX] || ![$master getSymmetryY]} {
    set allowed [list R0]
  }
  if {$orient ni $allowed} {
    fail "macro $name is placed $orient"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# Standard cells
sta::redirect_string_begin
set status [catch {check_placement -verbose} message]
set log [sta::redirect_string_end]
puts $log
if {$status} {
  fail "check_placement: $message"
}

# Taps
# Every cell centre within 30 um of a tap in its own row.
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend taps [$box yMin] $centre
  } else {
    lappend cells [list [$inst getName] [$box yMin] $centre]
  }
}
set reach [expr {30 * $dbu}]
set far 0
foreach cell $cells {
  lassign $cell name row centre
  set nearest inf
  if {[dict exists $taps $row]} {
    foreach tap [dict get $taps $row] {
      set nearest [expr {min($nearest, abs($tap - $centre))}]
    }
  }
  if {$nearest > $reach} {
    incr far
    if {$far <= 10} {
      puts "$name is [expr {$nearest / $dbu}] um from a tap"
    }
  }
}
if {$far} {
  fail "$far cells lie more than 30 um from a tap"
}

# Supply pins
# Every power and ground pin of every instance is on its supply net, and each net
# reaches all of them from its block pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

set macro_count [llength $macros]
puts "checked $macro_count macros and [llength [$block getInsts]] instances"
if {[llength $failures]} {
  error "[llength $failures] placement checks failed"
}
puts "all placement checks passed"
