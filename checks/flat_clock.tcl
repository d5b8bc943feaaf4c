# Flat clock trees of the tile: insertion delay, skew and clock slew at every sink
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set insertion_limit_ps 595.0
set skew_limit_ps 100.0
set shown 5

# Pins that carry the clock, from its source pins forward
proc clock_network {clock} {
  set name [get_name $clock]
  set found [dict create]
  set queue [$clock sources]
  foreach pin $queue {
    dict set found $pin 1
  }
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set to [[$edges next] to_pin]
          if {[dict exists $found $to] || ![sta::is_clock $to]} {
            continue
          }
          if {$name in [lmap carried [get_property $to clocks] {get_name $carried}]} {
            dict set found $to 1
            lappend next $to
          }
        }
        $edges finish
      }
    }
    set queue $next
  }
  return [dict keys $found]
}

# The edge on which a register or memory clocks, empty for a pin that passes the
# clock on (a clock gate, buffer or inverter) or has no clocked arc
proc active_edge {pin} {
  set active ""
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role ni {"Reg Clk to Q" "Latch En to Q" combinational setup hold}} {
        continue
      }
      if {$role eq "combinational" && [sta::is_clock [$edge to_pin]]} {
        set active ""
        break
      }
      if {$role ne "combinational"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $active
}

# Arrival of the clock's own edges at a pin, less the edge's time: early, late
# and midway, in seconds
proc latency {pin edge clock} {
  set name [get_name $clock]
  set times {}
  foreach side {min max} {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_clock mark]
            || $tag_clock ne $name} {
          continue
        }
        set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {![dict exists $times $side] || [tcl::mathfunc::$side [dict get $times $side] $time] == $time} {
          dict set times $side $time
        }
      }
      $paths finish
    }
  }
  if {[dict size $times] != 2} {
    return {}
  }
  set early [dict get $times min]
  set late [dict get $times max]
  return [list $early $late [expr {($early + $late) / 2}]]
}

# Rows of {value name} above a limit
proc above {rows limit} {
  set found {}
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      lappend found $row
    }
  }
  return $found
}

proc worst_lines {rows count} {
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts [format "  %8.1f ps  %s" {*}$row]
  }
}

flat_check clock {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend clocks $clock
    }
  }
  if {![llength $clocks]} {
    fail clocks "the SDC creates no clock with a source"
  }
  set clocked {}
  set report [open $flat_work/clock_sinks.tsv w]
  puts $report "clock\tsink\tinsertion_ps\tearly_ps\tlate_ps"

  foreach clock $clocks {
    set name [get_name $clock]
    set network [clock_network $clock]

    # Insertion counts from the clock port, so its own arrival (the source
    # latency) is taken off every sink. Each sink's arrival is midway between its
    # early and late arrival, as sign-off measures it, which takes out the OCV
    # derates.
    set source [lindex [$clock sources] 0]
    set port_latency [lindex [latency $source rise $clock] 2]
    if {$port_latency eq ""} {
      error "$name has no arrival at its source [get_full_name $source]"
    }

    # Sinks: register and memory clock pins
    set sinks {}
    set edgeless 0
    foreach pin $network {
      if {[$pin is_top_level_port]} {
        continue
      }
      set edge [active_edge $pin]
      if {$edge eq ""} {
        continue
      }
      set times [latency $pin $edge $clock]
      if {![llength $times]} {
        incr edgeless
        continue
      }
      lassign $times early late middle
      set insertion [sta::time_sta_ui [expr {$middle - $port_latency}]]
      lappend sinks [list $insertion [get_full_name $pin]]
      dict set clocked $pin 1
      puts $report [format "%s\t%s\t%.1f\t%.1f\t%.1f" $name [get_full_name $pin] $insertion \
        [sta::time_sta_ui [expr {$early - $port_latency}]] [sta::time_sta_ui [expr {$late - $port_latency}]]]
    }
    if {![llength $sinks]} {
      fail clocks "$name reaches no register or memory"
      continue
    }
    set sinks [lsort -real -decreasing -index 0 $sinks]
    set latest [lindex $sinks 0 0]
    set earliest [lindex $sinks end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set skew [expr {$latest - $earliest}]
    puts [format "%s: %d sinks over %d network pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $name [llength $sinks] [llength $network] $earliest $latest $mean $skew]

    # Insertion delay
    set over [above $sinks $insertion_limit_ps]
    if {[llength $over]} {
      fail insertion [format "%s: %.1f ps at the latest sink, the limit is %.0f ps; %d of %d sinks over, latest:" \
        $name $latest $insertion_limit_ps [llength $over] [llength $sinks]]
      worst_lines $over $shown
    }

    # Skew
    # Every sink of one clock captures on its rising edge and any two may share a
    # path, so the skew is the spread over all of them, not only over launch and
    # capture pairs that a path joins.
    if {$skew > $skew_limit_ps} {
      fail skew [format "%s: %.1f ps between the earliest and the latest sink, the limit is %.0f ps; latest:" \
        $name $skew $skew_limit_ps]
      worst_lines $sinks $shown
      puts "  earliest:"
      worst_lines [lreverse $sinks] $shown
    }

    # Clock slew
    set slews [lsort -real -decreasing -index 0 [lmap pin $network {
      list [get_property $pin slew_max] [get_full_name $pin]}]]
    puts [format "%s: worst slew in the tree %.1f ps at %s" $name {*}[lindex $slews 0]]
    if {[dict exists $clock_slew_limits $name]} {
      set limit [sta::time_sta_ui [dict get $clock_slew_limits $name]]
      set over [above $slews $limit]
      if {[llength $over]} {
        fail slew [format "%s: %d of %d clock network pins over the SDC's %.1f ps, worst:" \
          $name [llength $over] [llength $slews] $limit]
        worst_lines $over $shown
      }
    } else {
      puts "$name: the SDC sets no clock path transition limit"
    }
    if {$edgeless} {
      puts "$name: $edgeless register or memory clock pins see none of its active edges"
    }
  }
  close $report

  # Registers and memories that no clock reaches
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![dict exists $clocked $pin] && [active_edge $pin] ne ""} {
      lappend unclocked [get_full_name $pin]
    }
  }
  foreach inst [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property [$pin liberty_port] is_clock] && ![dict exists $clocked $pin]} {
        lappend unclocked [get_full_name $pin]
      }
    }
  }
  if {[llength $unclocked]} {
    fail clocks "[llength $unclocked] register or memory clock pins reached by no clock, first: [lrange $unclocked 0 4]"
  }
}
