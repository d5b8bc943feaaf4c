# Timing ECO on the routed database: repair on extracted parasitics, reroute what moved
if {$::env(LEVEL) eq "ep_tile"} {
  source $::env(FLOW_DIR)/ep_tile/load.tcl
  proc read_level_constraints {} { read_tile_constraints }
  set layers {-signal M2-M7 -clock M4-M7}
  set incremental 0
} else {
  source $::env(FLOW_DIR)/scripts/load.tcl
  proc read_level_constraints {} { read_constraints }
  set layers {-signal M2-M6 -clock M4-M6}
  set incremental 1
}

read_db $build/5_route.odb
set ::clock_tree_built 1
read_level_constraints
set_propagated_clock [all_clocks]
set_routing_layers {*}$layers
set block [ord::get_db_block]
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
# Changed nets get global route estimates, the rest keep their extracted parasitics. The
# tile is routed again by CUGR afterwards, since FastRoute cannot detour its nets (run t1).
remove_fillers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {$incremental} {
  global_route -start_incremental
}
# Routed wires put some long nets over the 320 ps slew limit (up to 548 ps in the
# exchange's first sign-off), and sign-off read hold 3.5 ps under the flow's, so slew is
# repaired first and hold keeps 10 ps.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 100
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
if {$incremental} {
  global_route -end_incremental
} else {
  global_route -use_cugr
}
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
