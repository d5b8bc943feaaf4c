# Timing ECO on the routed database: repair on extracted parasitics, reroute what moved
if {$::env(LEVEL) eq "ep_tile"} {
  source $::env(FLOW_DIR)/ep_tile/load.tcl
  proc read_level_constraints {} { read_tile_constraints }
  set layers {-signal M2-M7 -clock M4-M7}
} else {
  source $::env(FLOW_DIR)/scripts/load.tcl
  proc read_level_constraints {} { read_constraints }
  set layers {-signal M2-M6 -clock M4-M6}
}

read_db $build/5_route.odb
set ::clock_tree_built 1
read_level_constraints
set_propagated_clock [all_clocks]
set_routing_layers {*}$layers
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Parasitics
# Every net gets a placement estimate first, which the extraction then replaces for the
# nets that it knows, so that nets which the repair creates or changes are estimated
# rather than taken as bare wire-load models.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
report_slack slow
report_slack fast

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Only the changed nets are routed again, around the routed rest. A full CUGR route of
# the routed tile here overflowed on 206 nets and left cyc_end_req without guides (run r3).
# Routed wires put some long nets over the 320 ps slew limit (up to 548 ps in the
# exchange's first sign-off), and sign-off read hold 3.5 ps under the flow's, so slew is
# repaired first and hold keeps 10 ps.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100

# The hold cells are freed only now: repair_design took them for long-wire buffers
# (an HB1xp67 with an 840 ps slew on an exchange data net).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 100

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

detailed_placement
global_connect

# Wires of every net at a new, moved or resized cell are removed, so the router redoes them.
set changed {}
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

# Nets that the router left with a violation are routed again too.
set report [open $build/reports/5_route_drc.rpt]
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
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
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
write_db $build/5_3_eco.odb
