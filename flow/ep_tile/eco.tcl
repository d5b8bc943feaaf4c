# Tile timing ECO on the routed database: repair on extracted parasitics, reroute what moved
# Each round repairs what the previous round's reroute left, on its own extraction.
source $::env(FLOW_DIR)/ep_tile/load.tcl
set source_db $::env(ECO_SOURCE)
set target_db $::env(ECO_TARGET)
set drc_report $::env(ECO_DRC)

# Margins
# The input budgets count from a register that sign-off picks at each corner and the flow
# once for both, which put sign-off's hold 15.8 ps under the flow's (run r4). The setup
# margin covers what the partitions' views cannot show at their inputs (see the partition
# inputs below).
set setup_margin 30
set hold_margin 26

read_db $source_db
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Parasitics
# Every net gets a placement estimate first, which the extraction then replaces for the
# nets that it knows, so that nets which the repair creates or changes are estimated
# rather than taken as bare wire-load models.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $source_db].spef
}
report_slack slow
report_slack fast

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

source $::env(FLOW_DIR)/ep_tile/balance.tcl

# Load pins over the slew limit
# repair_design judges a net's slew at its driver, so a small driver on a long routed wire
# leaves its far loads over the limit. A driver whose own output slew is over the limit is
# sized up one step. Where the driver's slew is within it, or the driver is already the
# largest of its kind, the wire is at fault and a buffer goes halfway to the loads. Sizing
# such a driver up step by step had taken a BUFx2 to a BUFx24 over six passes and left
# 352 ps at its loads (exchange, run r6).
proc load_slew_violators {limit} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [sta::sta_to_db_pin $pin] eq "NULL"} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      dict lappend found $db_net $pin
    }
  }
  return $found
}

proc larger_cell {cell} {
  if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} [get_name $cell] -> base vt]} {
    return ""
  }
  set area [get_property $cell area]
  set best {}
  foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $candidate]
    if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name] || [get_property $candidate area] <= $area} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && ($best eq "" || [get_property $candidate area] < [get_property $best area])} {
      set best $candidate
    }
  }
  return $best
}

# A point 3 um outside a partition's edge nearest to one of its pins
proc outside_edge {inst x y} {
  set box [$inst getBBox]
  set gap [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
    0 { set x [expr {[$box xMin] - $gap}] }
    1 { set x [expr {[$box xMax] + $gap}] }
    2 { set y [expr {[$box yMin] - $gap}] }
    3 { set y [expr {[$box yMax] + $gap}] }
  }
  return [list $x $y]
}

# The point nearest halfway on the line from a driver to its loads that is on a row and 3 um
# clear of every partition and memory, within its middle three fifths. Failing that, as for
# a net that fans out to the west edges of two clusters, halfway is moved off the partition
# under it by the shortest way. The channels between the clusters have rows only where they
# cross the channels along the exchange, so a point elsewhere in them would be legalized up
# to 90 um away.
proc partition_boxes {} {
  set block [ord::get_db_block]
  set gap [expr {3 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
  return $boxes
}

proc placeable {x y} {
  foreach box $::partition_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  foreach row $::row_boxes {
    lassign $row left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

proc clear_point {x0 y0 x1 y1} {
  for {set step 0} {$step <= 30} {incr step} {
    foreach t [list [expr {0.5 - $step / 100.0}] [expr {0.5 + $step / 100.0}]] {
      set x [expr {round($x0 + $t * ($x1 - $x0))}]
      set y [expr {round($y0 + $t * ($y1 - $y0))}]
      if {[placeable $x $y]} {
        return [list $x $y]
      }
    }
  }

  set x [expr {round(($x0 + $x1) / 2.0)}]
  set y [expr {round(($y0 + $y1) / 2.0)}]
  set best {}
  foreach box $::partition_boxes {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    foreach candidate [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]] {
      lassign $candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {[placeable $cx $cy] && (![llength $best] || $distance < [lindex $best 0])} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {[llength $best]} {
    return [lrange $best 1 2]
  }
  return [list $x $y]
}

# The edits are made in the database: the resizer's own commands stop on the extracted
# parasitics (EST-0104).
proc repair_load_slew {limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
  set resized 0
  set buffered 0
  dict for {net loads} [load_slew_violators $limit] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch] || [dict exists $::slew_buffered_nets [$net getName]]} {
      continue
    }
    set inst [$driver getInst]
    set larger [larger_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]]
    set driver_slew 0.0
    foreach pin [sta::net_driver_pins [get_nets -of_objects [lindex $loads 0]]] {
      set driver_slew [expr {max($driver_slew, [get_property $pin slew_max])}]
    }
    if {$larger ne "" && ![$inst isDoNotTouch] && $driver_slew > $limit} {
      $inst swapMaster [$db findMaster [get_name $larger]]
      incr resized
      continue
    }
    set sum_x 0
    set sum_y 0
    set load_iterms [lmap load $loads {sta::sta_to_db_pin $load}]
    foreach iterm $load_iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $load_iterms]

    # A partition's output drives through its own small buffer, so ours goes beside the pin.
    # The scan hops leave clusters 0 and 2 at their west edges for the west edges of clusters
    # 1 and 3, 206 um across the partition, which read 620 ps at their loads (run r13).
    lassign [$driver getAvgXY] - driver_x driver_y
    if {[[$inst getMaster] isBlock]} {
      set point [outside_edge $inst $driver_x $driver_y]
    } else {
      set point [clear_point $driver_x $driver_y [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    while {[$block findInst eco_slew_[incr ::slew_buffer_count]] ne "NULL"
           || [$block findNet eco_slew_net_$::slew_buffer_count] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $buffer_master eco_slew_$::slew_buffer_count]
    set output [odb::dbNet_create $block eco_slew_net_$::slew_buffer_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $load_iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    dict set ::slew_buffered_nets [$net getName] 1
    incr buffered
  }
  puts "load slew repair: $resized drivers sized up, $buffered buffers inserted"
  return [expr {$resized + $buffered}]
}
set slew_buffer_count 0
set partition_boxes [partition_boxes]
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# A buffered net keeps the extracted wire of its old loads until the next round's extraction,
# so its new load reads the old slew. It is buffered once a round: buffering it again on that
# reading had put five buffers in a row beside one cluster pin (run r13).
set slew_buffered_nets {}

# Partition inputs
# A partition's view gives each input's setup as one figure, found with a BUFx4 driving
# the pin, so a slow edge at the pin lengthens the path inside the partition where the
# tile's timing cannot see it. Flat timing read the reset into cluster 1 39 ps short with
# 195 ps of slew at its pin, where the tile read +20.9 ps (run r10). An input pin within
# 150 ps of its setup limit and over 60 ps of slew gets a buffer beside it.
proc buffer_partition_inputs {slew_limit slack_limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] <= $slew_limit || [get_property $pin slack_max] >= $slack_limit} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      lassign [outside_edge $inst $x $y] x y
      set name eco_pin_[incr ::pin_buffer_count]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "partition input %s: buffer %s beside the pin" [get_full_name $pin] $name]
      incr count
    }
  }
  puts "partition inputs: $count buffers"
  return $count
}
set pin_buffer_count 0
while {[$block findInst eco_pin_[expr {$pin_buffer_count + 1}]] ne "NULL"} {
  incr pin_buffer_count
}
# The buffers go in through the database, so the parasitics are set up again as at the start
# (EST-0104 in the repair otherwise).
if {[buffer_partition_inputs 60 150]} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $source_db].spef
  }
}

# Ring spans
# A span that leaves M7 for more than 25 um or whose load is over 300 ps of slew is routed
# again. Over a cluster, where half of M7's tracks are closed, the global router had sent one
# span down the west channel and others down early at their ends (run r11), so the closures
# within 1.5 um of such a span are taken off first. A span along the middle channel, which is
# not closed, has neighbours on both sides for its whole length (390 ps in run r11), so it
# gets a repeater instead.
set reroute_nets {}
proc ring_spans_to_repair {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {![regexp {^ring_(upper|mid|lower)} [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set ys [lmap iterm [$net getITerms] {lindex [$iterm getAvgXY] 2}]
    if {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu > 50} {
      dict set spans [$net getName] $net
    }
  }
  set lengths [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_spans_[pid].txt]
  report_wire_length -net [lmap name [dict keys $spans] {string map {\\ {}} $name}] -file $lengths \
    -detailed_route -verbose
  set file [open $lengths]
  set header [gets $file]
  set lower [lmap column [lsearch -all -inline -regexp $header {^M[1-6]_wl$}] {lsearch $header $column}]
  set repair {}
  while {[gets $file line] >= 0} {
    set fields [lmap field [split $line] {expr {$field eq "" ? [continue] : $field}}]
    if {[lindex $fields 0] ne "drt:"} {
      continue
    }
    set below [tcl::mathop::+ {*}[lmap column $lower {lindex $fields $column}]]
    set name [lindex $fields 1]
    if {![dict exists $spans $name]} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    set net [dict get $spans $name]
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$below > 25 || $slew > 300} {
      puts [format "ring span %s: %.1f um below M7, %.1f ps at its load" [$net getName] $below $slew]
      lappend repair $net $below
    }
  }
  close $file
  file delete $lengths
  return $repair
}

proc repair_ring_span {net below} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs [lmap iterm [$net getITerms] {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm [$net getITerms] {lindex [$iterm getAvgXY] 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set channel_left [[[$block findInst u_cluster0] getBBox] xMax]
  set channel_right [[[$block findInst u_cluster1] getBBox] xMin]
  if {$x > $channel_left - $dbu && $x < $channel_right + $dbu} {
    # Between the clusters the channel has rows only at its ends, where the legalizer takes
    # the repeater (y = 18.9 um for two lower spans in run r13). A span that got one in an
    # earlier round is left as it is.
    if {[$block findInst [$net getName]_repeater] ne "NULL"} {
      puts "ring span [$net getName]: has a repeater from an earlier round, left as it is"
      return
    }
    set repeater [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_R] [$net getName]_repeater]
    set output [odb::dbNet_create $block [$net getName]_split]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $net setDoNotTouch 1
    $output setDoNotTouch 1
    set x [expr {min(max($x, $channel_left + 2 * $dbu), $channel_right - 3 * $dbu)}]
    $repeater setLocation [expr {round($x)}] [expr {round(($low + $high) / 2.0)}]
    $repeater setPlacementStatus PLACED
    puts "ring span [$net getName]: repeater in the middle channel"
    return
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && abs(([$box xMin] + [$box xMax]) / 2.0 - $x) < 1.5 * $dbu
        && [$box yMax] > $low && [$box yMin] < $high && [$box getDX] < $dbu / 10} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  # The incremental global route only redoes nets whose pins changed, and a span whose wire
  # alone was removed came back on its old guides (run r11, second round), so one pin is
  # taken off and put back. A span that went off M7 for most of its length is one whose
  # routing column the global router would not take even with the closures off
  # (ring_mid[51] in run r11), so its end cells are moved one routing column east and
  # legalized with the new cells.
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $net setDoNotTouch 0
  $load disconnect
  $load connect $net
  $net setDoNotTouch 1
  if {$below > ($high - $low) / $dbu / 2} {
    set column [expr {round(0.594 * $dbu)}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + $column}] $inst_y
      $inst setPlacementStatus PLACED
    }
    puts "ring span [$net getName]: end cells moved one routing column east"
  }
  lappend ::reroute_nets $net
  puts "ring span [$net getName]: $removed M7 closures taken off, routed again"
}

set ring_repair [ring_spans_to_repair]
foreach {net below} $ring_repair {
  repair_ring_span $net $below
}
if {[llength $ring_repair]} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $source_db].spef
  }
}

# Repair
# Only the changed nets are routed again, around the routed rest. A full CUGR route of
# the routed tile here overflowed on 206 nets and left cyc_end_req without guides (run r3).
# Slew is repaired again after hold, since hold buffers on long wires broke it (run r3).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The hold cells are freed only for hold: repair_design took them for long-wire buffers
# (an HB1xp67 with an 840 ps slew on an exchange data net).
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
# The hold repair keeps the setup margin as well. Without it, a 107 ps hold cell on a reset
# column buffer left the flow's setup at +2.3 ps on two clock gate enables, which sign-off read
# as -7.7 ps (exchange, run r6).
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 100
set_dont_use $hold_cells

# On a database that an earlier round rerouted, the resizer can fail to build a changed net
# from its global route (RSZ-0074). The load pin repair below still covers slew then.
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  puts "eco: slew repair after hold stopped: $message"
}
for {set pass 0} {$pass < 6 && [repair_load_slew 300]} {incr pass} {}
report_slack slow
report_slack fast

# Register clock arrivals at the slow corner, each midway between early and late
set macros [::clock_arrival::macros]
dict for {clock sinks} [::clock_arrival::latencies] {
  set arrivals {}
  dict for {pin corners} $sinks {
    if {[[[$pin instance] cell] name] ni $macros && [dict exists $corners slow]} {
      lappend arrivals [expr {1e12 * [dict get $corners slow]}]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set far [llength [lmap a $arrivals {expr {abs($a - $mean) > 50.0 ? 1 : [continue]}}]]
  puts [format "%s register arrival at the slow corner: %d sinks, min %.1f max %.1f mean %.1f ps, %d over 50 ps from the mean" \
    $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $far]
}

# Cells that the repair left alone are locked while the new, moved and resized ones are legalized,
# so that only those move and only their nets are routed again. With every cell free, the
# first round rerouted 1,589 nets of the exchange, and long nets among them came back with up
# to 380 ps more wire delay than their estimate (setup -65.9 ps after the last round).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Wires of every net at a new, moved or resized cell are removed, so the router redoes them,
# as are those of the ring spans routed again.
set changed {}
foreach net $reroute_nets {
  dict set changed [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}

# A pin that the router found without an access point in an earlier attempt (DRT-1231)
# gets its net routed again from scratch.
set extra_pins [expr {[info exists ::env(ECO_EXTRA_PINS)] ? $::env(ECO_EXTRA_PINS) : ""}]
foreach name [split [string trim $extra_pins]] {
  if {$name eq ""} {
    continue
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
    error "no pin $name"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed [$net getName] $net
  }
}

# Nets that the router left with a violation are routed again too.
set report [open $drc_report]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed [$net getName] $net
  }
}
close $report
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to reroute"
global_route -end_incremental
if {[dict size $changed]} {
  detailed_route -output_drc [file rootname $target_db]_drc.rpt -verbose 1
} else {
  close [open [file rootname $target_db]_drc.rpt w]
}
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}

# Fill again
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $target_db
