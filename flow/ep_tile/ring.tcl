# Trace ring: flops at their pins, one repeater per channel
# Each bit's flop and its output inverter sit in the strip under or over its pin, and
# each bit's cells are placed at its own x, every fourteenth bit in a row. The spans' pins
# then follow one another at the bits' pitch. Cells stacked at one x had put seven spans
# into one global routing cell, over its M7 capacity, and the router sent spans down the
# channels instead (run r9). The spans are spread evenly over the M7 between the strap
# pairs, so that every span can climb to M7 where it ends and no span has to be moved
# clear of a strap, which had put the moved spans beside the spans at the pair's edges.
# Between the stages each bit gets a repeater in both channels, so the wire over a
# partition is never longer than the partition. The first stage's inverter and the
# repeaters are sized for such a span at SS, where an INVx3 left 264 ps on a 187 um span
# with little coupling (run r9). The cells stay FIRM through global placement, and the
# nets between the stages are kept from repair: the placement estimate takes M4 and M5,
# over 1.5 times the resistance of the M7 they will be routed on, and repair would buffer
# them over the partitions, where legalization cannot put a cell.

set block [ord::get_db_block]
set first_flop [$block findInst "u_ring_north.stage\\\[0\\\]\$_DFF_P_"]
set flop_width [expr {double([[$first_flop getMaster] getWidth]) / $dbu}]
set driver [$db findMaster INVx6_ASAP7_75t_R]
set inverter_width [expr {double([$driver getWidth]) / $dbu}]
set repeater [$db findMaster BUFx6f_ASAP7_75t_R]

# Strap zones
lassign $m7_straps strap_width strap_spacing strap_pitch strap_offset
set strap_clearance 0.3
set zone_left [expr {$core_left + $strap_offset - $strap_width / 2 - $strap_clearance}]
set zone_width [expr {2 * $strap_width + $strap_spacing + 2 * $strap_clearance}]
set group_bits [expr {int(ceil(($flop_width + $inverter_width + $site_width + $zone_width) / $bit_pitch))}]

# Left and right edge of a cell's pins, from the cell's origin
proc pin_span {master pins} {
  set left inf
  set right -inf
  foreach pin $pins {
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        set left [expr {min($left, double([$box xMin]) / $::dbu)}]
        set right [expr {max($right, double([$box xMax]) / $::dbu)}]
      }
    }
  }
  return [list $left $right]
}

# Cell position with its pins out of the strap zones, moved to the nearer side
proc clear_of_straps {x span} {
  lassign $span pin_left pin_right
  set zone [expr {$::zone_left + floor(($x + $pin_right - $::zone_left) / $::strap_pitch) * $::strap_pitch}]
  if {$x + $pin_right <= $zone || $x + $pin_left >= $zone + $::zone_width} {
    return $x
  }
  set west [site_x [expr {$zone - $pin_right}] down]
  set east [site_x [expr {$zone + $::zone_width - $pin_left}] up]
  return [expr {$x - $west <= $east - $x ? $west : $east}]
}

# Span positions
# Each bit's spans lie at one x, its share of the M7 outside the strap zones across the
# middle third. A cell is then placed so that its span pin lies at that x.
set ring_left [expr {[lindex $ring_x 0] - $bit_pitch / 2}]
set ring_right [expr {[lindex $ring_x end] + $bit_pitch / 2}]
set free {}
set zone [expr {$zone_left + floor(($ring_left - $zone_left) / $strap_pitch) * $strap_pitch}]
set from $ring_left
while {$from < $ring_right} {
  set to [expr {min($ring_right, $zone)}]
  if {$to > $from} {
    lappend free $from $to
  }
  set from [expr {max($from, $zone + $zone_width)}]
  set zone [expr {$zone + $strap_pitch}]
}
set free_length 0.0
foreach {from to} $free {
  set free_length [expr {$free_length + $to - $from}]
}
set span_x {}
for {set bit 0} {$bit < $ring_bits} {incr bit} {
  set left [expr {($bit + 0.5) * $free_length / $ring_bits}]
  foreach {from to} $free {
    if {$left <= $to - $from} {
      lappend span_x [expr {$from + $left}]
      break
    }
    set left [expr {$left - ($to - $from)}]
  }
}
proc origin_for {x span} {
  lassign $span pin_left pin_right
  return [site_x [expr {$x - ($pin_left + $pin_right) / 2}] down]
}

# Orientation of the row at a height
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
proc put {inst x y} {
  set y_dbu [expr {round($y * $::dbu)}]
  if {![dict exists $::row_orient $y_dbu]} {
    error "no row at $y for [$inst getName]"
  }
  $inst setOrient [dict get $::row_orient $y_dbu]
  $inst setLocation [expr {round($x * $::dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
}

# The one load of a net, or of an output pin's net
proc only_load {net} {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads"
  }
  return [lindex $loads 0]
}
proc inverter_after {flop} {
  set load [only_load [[$flop findITerm QN] getNet]]
  if {![string match INV* [[[$load getInst] getMaster] getName]]} {
    error "[$flop getName] is not followed by an inverter"
  }
  return [$load getInst]
}

# Rows of a strip or channel, k of them from a starting row, upward or downward
proc rows_from {y direction count} {
  set rows {}
  for {set row 0} {$row < $count} {incr row} {
    lappend rows [expr {$direction eq "up" ? $y + $row * $::row_height : $y - ($row + 1) * $::row_height}]
  }
  return $rows
}
set north_rows [rows_from $core_top down $group_bits]
set south_rows [rows_from $core_bottom up $group_bits]
proc channel_rows {bottom top} {
  set middle [expr {($bottom + $top) / 2}]
  return [rows_from [row_y [expr {$middle - $::group_bits * $::row_height / 2}] down] up $::group_bits]
}
set upper_rows [channel_rows [edge $exchange top] [edge $cluster0 bottom]]
set lower_rows [channel_rows [edge $cluster2 top] [edge $exchange bottom]]

# Pins of the spans' ends: the north inverter's output, the south flop's data input and
# both pins of a repeater
lassign [pin_span $driver Y] left right
set north_span [list [expr {$flop_width + $left}] [expr {$flop_width + $right}]]
set south_span [pin_span [$first_flop getMaster] D]
set repeater_span [pin_span $repeater {A Y}]

# Cells of one row must not overlap after the moves.
set row_east {}
proc claim {family row x width} {
  set key $family/$row
  if {[dict exists $::row_east $key] && $x < [dict get $::row_east $key] - 1e-6} {
    error [format "ring: %s cells overlap in row %d at x %.3f um" $family $row $x]
  }
  dict set ::row_east $key [expr {$x + $width}]
}

set moved 0
set ring_east 0.0
set strap_moves 0
for {set bit 0} {$bit < $ring_bits} {incr bit} {
  set row [expr {$bit % $group_bits}]
  set x [lindex $span_x $bit]
  set north_x [clear_of_straps [origin_for $x $north_span] $north_span]
  set south_x [clear_of_straps [origin_for $x $south_span] $south_span]
  set repeater_x [clear_of_straps [origin_for $x $repeater_span] $repeater_span]
  incr strap_moves [expr {($north_x != [origin_for $x $north_span]) + ($south_x != [origin_for $x $south_span])
    + ($repeater_x != [origin_for $x $repeater_span])}]

  # The database keeps the netlist's escaped brackets in these names.
  set north [$block findInst "u_ring_north.stage\\\[$bit\\\]\$_DFF_P_"]
  set south [$block findInst "u_ring_south.stage\\\[$bit\\\]\$_DFF_P_"]
  if {$north eq "NULL" || $south eq "NULL"} {
    error "ring flops of bit $bit not found"
  }
  set north_inverter [inverter_after $north]
  set south_inverter [inverter_after $south]
  put $north $north_x [lindex $north_rows $row]
  $north_inverter swapMaster $driver
  put $north_inverter [expr {$north_x + $flop_width}] [lindex $north_rows $row]
  put $south $south_x [lindex $south_rows $row]
  put $south_inverter [expr {$south_x + $flop_width}] [lindex $south_rows $row]
  claim north $row $north_x [expr {$flop_width + $inverter_width}]
  claim south $row $south_x [expr {$flop_width + $inverter_width}]
  set ring_east [expr {max($ring_east, $south_x + $flop_width + $inverter_width)}]

  # Repeaters: inverter, upper channel, lower channel, stage 2
  set middle [[$north_inverter findITerm Y] getNet]
  set stage2_input [$south findITerm D]
  if {[$stage2_input getNet] ne $middle} {
    error "bit $bit: stage 2 is not driven by stage 1"
  }
  $stage2_input disconnect
  set from $middle
  set hops [list $middle]
  foreach channel {upper lower} rows [list $upper_rows $lower_rows] {
    set buffer [odb::dbInst_create $block $repeater "u_ring_${channel}_repeater_$bit"]
    [$buffer findITerm A] connect $from
    set from [odb::dbNet_create $block "ring_${channel}_$bit"]
    lappend hops $from
    [$buffer findITerm Y] connect $from
    put $buffer $repeater_x [lindex $rows $row]
    claim $channel $row $repeater_x [expr {double([$repeater getWidth]) / $dbu}]
  }
  $stage2_input connect $from
  foreach net $hops {
    $net setDoNotTouch 1
  }
  incr moved
}
puts [format "ring: %d bits in %d rows at a pitch of %.3f um, %d repeaters, %d cells moved clear of the M7 straps" \
  $moved $group_bits [expr {$free_length / $ring_bits}] [expr {2 * $moved}] $strap_moves]
