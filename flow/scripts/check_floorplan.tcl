# Floorplan and scan targets of a placed level
# Each violation prints one FAIL line, and any of them ends the session with status 1.
set level $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/3_place.odb"}]
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {rule message} {
  incr ::failures
  puts "FAIL $rule: $message"
}

# Boxes in um: left bottom right top
proc box {shape} {
  return [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {double($value) / $::dbu}}]
}
proc box_of {object} {
  return [box [$object getBBox]]
}
lassign [box [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top

set macros {}
set cells {}
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    lappend cell_boxes [box_of $inst]
  }
}

# Utilization
# Standard cells with taps and buffers, and macros, over the core. Fill and decap are left out.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_area 0.0
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom)}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" \
  $utilization $cell_area $macro_area $core_area]
set targets {ep_cluster 46.0 ep_exchange 44.0}
if {[dict exists $targets $level] && abs($utilization - [dict get $targets $level]) > 2.0} {
  fail utilization [format "%.1f%% is more than 2 points from %.0f%%" $utilization [dict get $targets $level]]
}

# Macro halos
# The 2 um that tapcell and the macro power grid keep around every macro
set halo 2.0
foreach macro $macros {
  lassign [box_of $macro] left bottom right top
  set inside {}
  foreach inst $cells cell_box $cell_boxes {
    lassign $cell_box cell_left cell_bottom cell_right cell_top
    if {$cell_right > $left - $halo && $cell_left < $right + $halo
        && $cell_top > $bottom - $halo && $cell_bottom < $top + $halo} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    fail halo "[llength $inside] cells within $halo um of [$macro getName], [lrange $inside 0 2] among them"
  }
}

# Pin sides
proc side_of {term} {
  lassign [box_of $term] left bottom right top
  if {$left <= $::die_left} {
    return west
  }
  if {$right >= $::die_right} {
    return east
  }
  if {$bottom <= $::die_bottom} {
    return south
  }
  if {$top >= $::die_top} {
    return north
  }
  return inside
}
proc expected_side {name} {
  switch $::level {
    ep_cluster {
      return [expr {[regexp {^(res_out|rcv_in)\[} $name] ? "south" : "west"}]
    }
    ep_exchange {
      if {[regexp {^(res_in|rcv_out)\[(\d+)\]$} $name -> bus bit]} {
        return [expr {$bit < 32 ? "north" : "south"}]
      }
      return [expr {[string match port_* $name] ? "east" : "west"}]
    }
    ep_tile {
      if {[regexp {^ring_(in|out)\[} $name -> direction]} {
        return [expr {$direction eq "in" ? "north" : "south"}]
      }
      return [expr {[regexp {^x(in|out)} $name] ? "east" : "west"}]
    }
  }
  error "no pin sides for $::level"
}
set signal_pins {}
set supply_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins $term
    continue
  }
  lappend signal_pins $term
  set side [side_of $term]
  set expected [expected_side [$term getName]]
  if {$side ne $expected} {
    fail pins "[$term getName] is on the $side edge, not $expected"
  }
}

# Macro orientation
# In name order for each master, as the floorplan scripts place them. A schedule pair
# stands MY then R0 with the pin edges facing each other across its channel.
# Edges name the core edges that a macro is flush with.
set layouts {
  ep_cluster {
    fakeram_256x128 {{MY north west} {R0 north} {MY north} {R0 north} {MY north} {R0 north east}}
    fakeregfile_128x64 {{MY south west} {MY south} {R0 south} {R0 south} {R0 south}}
    fakeram7_64x256 {{R0 south east}}
    fakeram7_64x28 {{R0 east}}
  }
  ep_exchange {
    fakeram_256x128 {{MY south} {R0 south} {MY south} {R0 south} {MY south} {R0 south} {MY south}}
  }
  ep_tile {
    ep_cluster {R0 R0 MX MX}
    ep_exchange {R0}
  }
}
set by_master {}
foreach inst $macros {
  dict lappend by_master [[$inst getMaster] getName] [list [$inst getName] $inst]
}
dict for {master expected} [dict get $layouts $level] {
  set found [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {}}]
  if {[llength $found] != [llength $expected]} {
    fail orientation "[llength $found] $master macros, the floorplan places [llength $expected]"
    continue
  }
  set insts [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
  foreach inst $insts promise $expected {
    set edges [lassign $promise orient]
    if {[$inst getOrient] ne $orient} {
      fail orientation "[$inst getName] is [$inst getOrient], not $orient"
    }
    lassign [box_of $inst] left bottom right top
    foreach edge $edges {
      set distance [dict get [list west [expr {$left - $core_left}] south [expr {$bottom - $core_bottom}] \
        east [expr {$core_right - $right}] north [expr {$core_top - $top}]] $edge]
      if {abs($distance) > 0.6} {
        fail orientation [format "%s stands %.2f um off the %s core edge" [$inst getName] $distance $edge]
      }
    }
  }
  if {$master eq "fakeram_256x128"} {
    foreach {west east} $insts {
      if {$east eq ""} {
        break
      }
      if {[lindex [box_of $west] 2] >= [lindex [box_of $east] 0]} {
        fail orientation "schedule pair [$west getName], [$east getName] do not face a shared channel"
      }
    }
  }
}
if {$level eq "ep_cluster" && [dict exists $by_master fakeram7_64x256] && [dict exists $by_master fakeram7_64x28]} {
  set mask_top [lindex [box_of [lindex [dict get $by_master fakeram7_64x256] 0 1]] 3]
  set word_bottom [lindex [box_of [lindex [dict get $by_master fakeram7_64x28] 0 1]] 1]
  if {abs($word_bottom - $mask_top) > 0.6} {
    fail orientation "the level word memory does not stand on the mask memory"
  }
}

# Scan
# Every flop a scan flop, scan_en at every SE pin through buffers only, and each chain
# from scan_in[i] to scan_out[i]. The trace ring's flops are counted on chains 0 to 3.
proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend loads $term
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set enabled {}
foreach iterm [loads_of [[$block findBTerm scan_en] getNet]] {
  dict set enabled $iterm 1
}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    fail scan "[$inst getName] is a plain $master"
  }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SE scan_en} && ![dict exists $enabled $iterm]} {
      fail scan "scan_en does not reach [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set chain_count [expr {$level eq "ep_tile" ? 5 : 4}]
set chained {}
set lengths {}
set ring_counts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    fail scan "the ports of chain $chain are missing"
    lappend lengths 0
    continue
  }
  set net [$head getNet]
  set length 0
  set ring 0
  set crossed 0
  set last "scan_in\[$chain\]"
  while {1} {
    set next {}
    foreach load [loads_of $net] {
      set name [expr {[string match *BTerm* $load] ? [$load getName] : [[$load getMTerm] getName]}]
      if {[regexp {^(SI|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
        lappend next [list $load $name]
      }
    }
    if {[llength $next] != 1} {
      fail scan "chain $chain forks or ends after $last ([llength $next] next stages)"
      break
    }
    lassign [lindex $next 0] load name
    if {[string match *BTerm* $load]} {
      if {$name ne "scan_out\[$chain\]"} {
        fail scan "chain $chain ends at $name"
      }
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[incr crossed] > [llength $macros]} {
        fail scan "chain $chain loops through [$inst getName]"
        break
      }
      set net [[$inst findITerm [string map {scan_in scan_out} $name]] getNet]
      set last [$inst getName]
      continue
    }
    if {[dict exists $chained $inst]} {
      fail scan "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained $inst 1
    incr length
    incr ring [string match u_ring_* [$inst getName]]
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  lappend ring_counts $ring
  if {$level eq "ep_tile" && $chain < 4 && $crossed != [llength $macros]} {
    fail scan "chain $chain crosses $crossed of [llength $macros] partitions"
  }
}
puts "scan: chains of [join $lengths {, }] flops, [llength $scan_flops] scan flops"
if {$level eq "ep_tile"} {
  puts "scan: [join $ring_counts {, }] trace ring flops on the chains"
}
set balanced [lrange $lengths 0 3]
if {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced] > 1} {
  fail scan "chains 0 to 3 differ by more than one flop ([join $balanced {, }])"
}
if {[dict size $chained] != [llength $scan_flops]} {
  fail scan "[expr {[llength $scan_flops] - [dict size $chained]}] scan flops are in no chain"
}

# Routing layers
# The top layer that the flow set for routing and the supply pins' layer, against the limits
set file [open $root/signoff/$level.limits.toml]
set limits [read $file]
close $file
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail layers "the flow routes up to routing layer [$block getMaxRoutingLayer], not $top_layer"
}
foreach term [concat $signal_pins $supply_pins] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          fail layers "supply pin [$term getName] has a shape on [$layer getName], not $supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail layers "[$term getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}
if {![llength $supply_pins]} {
  fail layers "no supply pins"
}

if {$level eq "ep_tile"} {
  set third [expr {($die_right - $die_left) / 3.0}]

  # South strip under the middle and east thirds
  foreach inst $macros {
    lassign [box_of $inst] left bottom right top
    if {$right > $die_left + $third && $bottom - $core_bottom < 20.0} {
      fail strip [format "%s leaves %.2f um of south strip, 20 needed" [$inst getName] [expr {$bottom - $core_bottom}]]
    }
  }

  # Plain channels: between facing partitions, and west of the western clusters
  # place_macro snaps a partition onto the pin tracks, which can widen a channel by
  # a fraction of a site, so one site is allowed over 12 um.
  set widest [expr {12.0 + 0.054}]
  foreach a $macros {
    lassign [box_of $a] a_left a_bottom a_right a_top
    if {[[$a getMaster] getName] eq "ep_cluster" && $a_left - $core_left < 0.5 * ($core_right - $core_left)} {
      puts [format "channel west of %s: %.3f um" [$a getName] [expr {$a_left - $core_left}]]
      if {$a_left - $core_left > $widest} {
        fail channels [format "the channel west of %s is %.2f um wide" [$a getName] [expr {$a_left - $core_left}]]
      }
    }
    foreach b $macros {
      lassign [box_of $b] b_left b_bottom b_right b_top
      set gap {}
      if {$b_left >= $a_right && $a_bottom < $b_top && $b_bottom < $a_top} {
        set gap [expr {$b_left - $a_right}]
        set span [list $a_right [expr {max($a_bottom, $b_bottom)}] $b_left [expr {min($a_top, $b_top)}]]
      } elseif {$b_bottom >= $a_top && $a_left < $b_right && $b_left < $a_right} {
        set gap [expr {$b_bottom - $a_top}]
        set span [list [expr {max($a_left, $b_left)}] $a_top [expr {min($a_right, $b_right)}] $b_bottom]
      }
      if {$gap eq ""} {
        continue
      }
      set between 0
      foreach c $macros {
        lassign [box_of $c] c_left c_bottom c_right c_top
        lassign $span left bottom right top
        if {$c_left < $right && $left < $c_right && $c_bottom < $top && $bottom < $c_top} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      puts [format "channel between %s and %s: %.3f um" [$a getName] [$b getName] $gap]
      if {$gap > $widest} {
        fail channels [format "the channel between %s and %s is %.2f um wide" [$a getName] [$b getName] $gap]
      }
    }
  }

  # Revision B reserve
  # M4 and M6 obstructions from just east of the stage 2 flops to the east edge, over the strip
  set ring_east $die_left
  foreach inst $cells {
    if {[string match u_ring_south.* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set ring_east [expr {max($ring_east, [lindex [box_of $inst] 2])}]
    }
  }
  foreach layer {M4 M6} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      lassign [box $shape] left bottom right top
      if {[[$shape getTechLayer] getName] eq $layer && $left >= $ring_east && $left <= $ring_east + 5.0
          && $right >= $die_right && $bottom <= $die_bottom && $top >= $core_bottom + 20.0} {
        set covered 1
      }
    }
    if {!$covered} {
      fail reserve [format "no %s obstruction covers the south strip east of the stage 2 flops (x %.2f um)" $layer $ring_east]
    }
  }

  # Ring pins in the middle third, bit 0 furthest west
  foreach port {ring_in ring_out} {
    set previous -inf
    for {set bit 0} {$bit < 512} {incr bit} {
      set term [$block findBTerm "$port\[$bit\]"]
      if {$term eq "NULL"} {
        fail ring "$port\[$bit\] is missing"
        break
      }
      lassign [box_of $term] left bottom right top
      if {$left < $die_left + $third || $right > $die_left + 2 * $third} {
        fail ring "$port\[$bit\] lies outside the middle third"
      }
      if {$left <= $previous} {
        fail ring "$port\[$bit\] is not east of bit [expr {$bit - 1}]"
      }
      set previous $left
    }
  }
}

if {$failures} {
  puts "$level: $failures floorplan checks failed in $database"
  exit 1
}
puts "$level: floorplan checks passed in $database"
