# Procedures shared by the revision B ECO scripts

# Clock network
# Every buffer, inverter and clock gate reached from a clock port before a register or
# macro, and the nets between them. These are held dont_touch, so that no repair adds,
# moves or resizes a clock cell.
proc clock_network {ports} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}

proc hold_clock_network {ports} {
  lassign [clock_network $ports] cells nets
  dict for {name inst} $cells {
    set_dont_touch [get_cells $name]
  }
  dict for {name net} $nets {
    set_dont_touch [get_nets $name]
  }
  puts [format "eco: clock network of %s held, %d cells and %d nets" $ports [dict size $cells] [dict size $nets]]
  return $cells
}

# Instances by name: location, orientation and master
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Changed cells against a state from cell_state, fill left out: added, moved and resized
proc changed_cells {before} {
  set added {}
  set moved {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $before $name] x y orient master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $inst
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst
    }
  }
  return [list $added $moved $resized]
}

# Detailed placement that moves only new, moved and resized cells
# Every other placed cell is LOCKED around the legalizer and PLACED again after it.
proc place_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets at every added, moved or resized cell, and any others given
proc nets_of_cells {cells {more {}}} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $more {
    dict set nets [$net getName] $net
  }
  return $nets
}

proc fill {} {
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
}

# Timing after repair
# The route that follows takes hours on the tile, so a repair that left setup or hold short
# stops the session here.
proc require_slack {} {
  foreach corner {slow fast} {
    report_slack $corner
  }
  foreach {corner kind} {slow max slow min fast min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $kind]
    if {$slack < 0} {
      error "eco: $kind slack [sta::format_time $slack 1] ps at the $corner corner after repair"
    }
  }
}

# Route of the changed nets
# Their wiring is removed, so the incremental global route gives them guides, and a plain
# detailed route then runs over the whole die. A pin that the router found without an access
# point in an earlier attempt (DRT-1231, listed in ECO_EXTRA_PINS) has its net routed again
# from scratch as well.
proc route_eco {changed} {
  set block [ord::get_db_block]
  set extra_pins [expr {[info exists ::env(ECO_EXTRA_PINS)] ? $::env(ECO_EXTRA_PINS) : ""}]
  foreach name $extra_pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
      error "eco: no pin $name"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets to reroute"
  global_route -end_incremental

  # The router rips up and routes again every net of the die in its first two passes, about
  # 45 minutes on the exchange at eight threads, so it runs only when a net has changed.
  set drc_report $::build/reports/5_3_eco_drc.rpt
  if {[dict size $changed]} {
    detailed_route -output_drc $drc_report -verbose 1
  } else {
    close [open $drc_report w]
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets remain after the detailed route"
  }

  fill
  check_placement -verbose
  write_db $::build/5_3_eco.odb
}
