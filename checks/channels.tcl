# Widths of the top's plain channels
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/ep_tile/6_final.odb"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# place_macro snaps a partition onto the pin tracks, which can widen a channel by a
# fraction of a site, so one site (0.054 um) is allowed over the 12 um.
set widest 12.0
set allowance 0.054

if {![file exists $database]} {
  puts "FAIL channels: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc box {shape} {
  return [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {double($value) / $::dbu}}]
}
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partitions [lmap entry [lsort -index 0 [lmap inst $partitions {list [$inst getName] $inst}]] {lindex $entry 1}]
if {[llength $partitions] < 2} {
  puts "FAIL channels: $database holds [llength $partitions] partitions"
  exit 1
}

# A gap is open when no partition reaches into it.
proc open_gap {left bottom right top} {
  foreach inst $::partitions {
    lassign [box [$inst getBBox]] inst_left inst_bottom inst_right inst_top
    if {$inst_left < $right && $left < $inst_right && $inst_bottom < $top && $bottom < $inst_top} {
      return 0
    }
  }
  return 1
}

set widest_seen 0.0
set judged 0
proc judge {what width} {
  incr ::judged
  set ::widest_seen [expr {max($::widest_seen, $width)}]
  puts [format "channel %-36s %7.3f um" $what $width]
  if {$width > $::widest + $::allowance} {
    incr ::failures
    puts [format "FAIL channels: the channel %s is %.3f um wide, over %.0f um" $what $width $::widest]
  }
}

# Between partitions that face each other
foreach a $partitions {
  lassign [box [$a getBBox]] a_left a_bottom a_right a_top
  foreach b $partitions {
    lassign [box [$b getBBox]] b_left b_bottom b_right b_top
    if {$b_left >= $a_right && $a_bottom < $b_top && $b_bottom < $a_top} {
      set gap [list $a_right [expr {max($a_bottom, $b_bottom)}] $b_left [expr {min($a_top, $b_top)}]]
      set width [expr {$b_left - $a_right}]
    } elseif {$b_bottom >= $a_top && $a_left < $b_right && $b_left < $a_right} {
      set gap [list [expr {max($a_left, $b_left)}] $a_top [expr {min($a_right, $b_right)}] $b_bottom]
      set width [expr {$b_bottom - $a_top}]
    } else {
      continue
    }
    if {[open_gap {*}$gap]} {
      judge "between [$a getName] and [$b getName]" $width
    }
  }
}

# Between a partition and the core edge
# The north and south gaps are the ring strips, and the exchange band's west and east
# gaps are the hub and the port strip. Each is sized for its own cells, so only the
# clusters' west and east gaps are plain channels.
foreach inst $partitions {
  lassign [box [$inst getBBox]] left bottom right top
  set cluster [expr {[[$inst getMaster] getName] eq "ep_cluster"}]
  foreach side {west east south north} gap [list \
      [list $core_left $bottom $left $top] [list $right $bottom $core_right $top] \
      [list $left $core_bottom $right $bottom] [list $left $top $right $core_top]] {
    if {![open_gap {*}$gap]} {
      continue
    }
    lassign $gap gap_left gap_bottom gap_right gap_top
    set width [expr {$side in {west east} ? $gap_right - $gap_left : $gap_top - $gap_bottom}]
    if {$cluster && $side in {west east}} {
      judge "$side of [$inst getName]" $width
    } else {
      set name [dict get {west "hub" east "port strip" south "south strip" north "north strip"} $side]
      puts [format "strip   %-36s %7.3f um, %s, not a plain channel" "$side of [$inst getName]" $width $name]
    }
  }
}

puts [format "ep_tile: widest plain channel %.3f um of %d measured (at most %.0f um, %.3f allowed)" \
  $widest_seen $judged $widest [expr {$widest + $allowance}]]
if {$judged == 0} {
  incr failures
  puts "FAIL channels: no plain channel found in $database"
}
if {$failures} {
  puts "ep_tile: $failures channels over $widest um in $database"
  exit 1
}
puts "ep_tile: plain channels passed in $database"
