# Tile, revision B: ring exit on the east third of the south edge, exchange ports at 690 ps
source $::env(FLOW_DIR)/ep_tile/load.tcl
source $::env(FLOW_DIR)/../eco/common.tcl
set start $::env(REVB_START)

read_db $start/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The M4 and M6 reserve east of stage 2 is what the exit nets now run in. It goes before the
# incremental global route starts, which reads its capacities once. With the reserve still
# counted, the exit nets overflowed and the router spent over 30 minutes ripping up wires
# around them inside the hold repair.
set reserve {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M4 M6} && [$box yMin] == 0} {
    lappend reserve [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $reserve]} {
  error "eco: no reserve obstructions in the south strip"
}

# Grid over the reserve
# Built before timing is read: the grid is taken up and laid again, and a timing graph
# already built kept pointers into it (ORD-2008 after pdngen). Revision A's grid stage ran with the reserve's obstructions in place, and pdngen left the
# strip under them without M5 and M6 straps and their vias: the rails there reached the
# grid only along M1 and M2, and the exit buffers moved into it read 179% of the drop
# allowed (run revb4). With the obstructions gone, the grid is built again from the grid
# stage's own definition, before the incremental global route reads the capacities. On the
# routed tile pdngen leaves out every shape that a routed wire stands in the way of, which
# outside the reserve took 2,132 of revision A's vias and 86 of its straps, among them whole
# M7 straps over the ring's spans. Each shape of revision A's grid that the new grid lacks is
# therefore put back as it was, so that the grid only gains the reserve's straps and vias.
proc grid_shapes {} {
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set name [expr {$via ne "NULL" ? "block [$via getName]" : "tech [[$box getTechVia] getName]"}]
          lappend shapes [list $net [$box getWireShapeType] via {*}$name {*}[$box getViaXY]]
        } else {
          lappend shapes [list $net [$box getWireShapeType] [[$box getTechLayer] getName] [$box getDirection] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}
proc in_reserve {shapes reserve} {
  set counts {}
  foreach shape $shapes {
    lassign $shape net type layer
    if {$layer eq "via"} {
      lassign [lrange $shape 5 6] x0 y0
      set x1 $x0
      set y1 $y0
    } else {
      lassign [lrange $shape 4 7] x0 y0 x1 y1
    }
    foreach area $reserve {
      lassign $area left bottom right top
      if {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
        dict incr counts "$net $layer"
        break
      }
    }
  }
  return [lsort -stride 2 -index 0 $counts]
}
set tech [$db getTech]
set reva_grid [grid_shapes]
puts "eco: grid shapes over the reserve before: [in_reserve $reva_grid $reserve]"
pdngen -ripup
source $::env(FLOW_DIR)/ep_tile/grid.tcl
pdngen
set new_grid {}
foreach shape [grid_shapes] {
  dict set new_grid $shape 1
}
set restored {}
foreach shape $reva_grid {
  if {[dict exists $new_grid $shape]} {
    continue
  }
  lassign $shape net type layer
  set swire [lindex [[$block findNet $net] getSWires] 0]
  if {$layer eq "via"} {
    lassign [lrange $shape 3 end] kind name x y
    set via [expr {$kind eq "block" ? [$block findVia $name] : [$tech findVia $name]}]
    if {$via eq "NULL"} {
      error "eco: revision A's grid via $name is gone"
    }
    odb::dbSBox_create $swire $via $x $y $type
  } else {
    lassign [lrange $shape 3 end] direction x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 $type $direction
  }
  lappend restored $shape
}
set grid [grid_shapes]
set now {}
foreach shape $grid {
  dict set now $shape 1
}
foreach shape $reva_grid {
  if {![dict exists $now $shape]} {
    error "eco: revision A's grid shape $shape is missing"
  }
}
puts "eco: grid of [llength $reva_grid] shapes built again as [dict size $new_grid], [llength $restored]\
  of revision A's put back, [llength $grid] in all"
puts "eco: grid shapes over the reserve after: [in_reserve $grid $reserve]"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
hold_clock_network {eval_clk fabric_clk}
set before [cell_state]

# Ring exit pins
# Revision A's pins spread over the middle third at the x of their ring_in pins. Each moves
# by a third of the width, on the same M5 track grid, so the order and spacing stay.
set ring_bits 512
set third [expr {$width / 3.0}]
set bit_pitch [expr {$third / $ring_bits}]
set pin_length 0.084
set moves [open $build/reports/ring_pins.txt w]
for {set bit 0} {$bit < $ring_bits} {incr bit} {
  set bterm [$block findBTerm "ring_out\[$bit\]"]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set old_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set x [expr {2 * $third + ($bit + 0.5) * $bit_pitch}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name "ring_out\[$bit\]" -layer M5 -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  puts $moves [format "ring_out\[%d\] %.3f %.3f" $bit $old_x $x]
}
close $moves

# Overflow left by the incremental route is handed to the detailed router. Without this the
# global router rips up the routed nets around it, up to 30 times over.
remove_fillers
grt::set_allow_congestion 1
global_route -start_incremental

# Exit drivers
# Each ring_out port buffer moves east by the same third, to stay beside its pin, so the
# wire across the third is driven by the stage 2 inverter. The inverter is taken to INVx5.
# At INVx3 the worst exit load estimated 214 ps from its guides on M4 and M6, and the
# extraction reads these wires' slew about 1.5 times their estimate, since each runs beside
# its neighbours for the whole third (run revb3). Legalization below puts each buffer on a
# free site.
set shift [expr {round($third / 0.054) * 54}]
set inverter [$db findMaster INVx5_ASAP7_75t_R]
set exit_cells {}
set long_nets {}
for {set bit 0} {$bit < $ring_bits} {incr bit} {
  set net [[$block findBTerm "ring_out\[$bit\]"] getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    error "ring_out\[$bit\] is not driven by one port buffer"
  }
  set buffer [lindex $drivers 0]
  set input [[[$buffer findITerm A] getNet] getITerms]
  set stage_inverter [lmap iterm $input {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $stage_inverter] != 1 || ![string match INV* [[[lindex $stage_inverter 0] getMaster] getName]]} {
    error "ring_out\[$bit\]: the port buffer is not fed by the stage 2 inverter"
  }
  lassign [$buffer getLocation] x y
  $buffer setLocation [expr {$x + $shift}] $y
  set stage_inverter [lindex $stage_inverter 0]
  if {[regexp {^INVx[1-4]_} [[$stage_inverter getMaster] getName]]} {
    $stage_inverter swapMaster $inverter
  }
  lappend exit_cells $buffer $stage_inverter
  lappend long_nets [[$buffer findITerm A] getNet]
}

# Parasitics
# Revision A's extraction, except on the nets of the cells just changed: their wires are
# about to be redone, so they take placement estimates like the nets that repair adds.
# Reading the extraction drops every estimate, so those nets are estimated again after it.
estimate_parasitics -placement
set exit_nets [nets_of_cells $exit_cells]
set estimated [open $build/reports/estimated_nets.txt w]
puts $estimated [join [dict keys $exit_nets] \n]
close $estimated
exec python3 $::env(FLOW_DIR)/../eco/spef_drop.py $start/6_final.spef $build/reports/estimated_nets.txt \
  $build/reports/start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/start.spef
}
set exit_sta_cells [get_cells -quiet [lmap inst $exit_cells {$inst getName}]]
if {[llength $exit_sta_cells] != [llength $exit_cells]} {
  error "eco: [llength $exit_sta_cells] of [llength $exit_cells] exit cells found by name"
}
set exit_sta_nets [get_nets -of_objects [get_pins -of_objects $exit_sta_cells]]
foreach net $exit_sta_nets {
  est::estimate_parasitic_net $net
}
puts "eco: [llength $exit_sta_nets] nets of the exit cells estimated from their placement"

puts "eco: before repair"
report_slack slow
report_slack fast
report_checks -to [get_ports ring_out*] -scenes slow -fields {slew cap} -format full
report_checks -from [get_ports xin*] -scenes slow -format end -group_path_count 5
report_checks -to [get_ports xout*] -scenes slow -format end -group_path_count 5
report_checks -from [get_ports xin*] -path_delay min -scenes fast -format end -group_path_count 5

# Repair
# Sign-off read the tile's hold 15.8 ps under the flow's at the input budgets (run r4), so
# hold is repaired to 26 ps, as in revision A's own ECO.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 26 -setup_margin 5 -max_buffer_percent 100
place_changed $before
global_connect

require_slack
report_checks -to [get_ports ring_out*] -scenes slow -fields {slew cap} -format full
report_checks -from [get_ports xin*] -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -violators

lassign [changed_cells $before] added moved resized
puts [format "eco: %d cells added, %d moved, %d resized" [llength $added] [llength $moved] [llength $resized]]
set changed [nets_of_cells [concat $added $moved $resized]]

# Global route of the changed nets
# FastRoute's layer assignment favours the layers next to the pins, and in run revb2 it
# put 172 of the 512 exit nets mostly on M2, which has 2.3 times the resistance of M4 and
# 3.9 times that of M6. This OpenROAD has no layer range for single nets, so the changed
# nets are routed here with the resistance-aware costs, which take the exit nets to M4
# and M6. The incremental route in route_eco then has no net left to route and only
# writes the guides.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -resistance_aware

# Guide length of each exit net by layer, and its slew from the guides
set guides [open $build/reports/exit_guides.txt w]
set runs {M2 0 M4 0 M6 0}
foreach net $long_nets {
  set lengths {M2 0 M4 0 M6 0}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set longest M2
  foreach layer {M4 M6} {
    if {[dict get $lengths $layer] > [dict get $lengths $longest]} {
      set longest $layer
    }
  }
  dict incr runs $longest
  puts $guides [join [list [$net getName] {*}[dict map {layer length} $lengths {format %.1f [expr {double($length) / $dbu}]}]]]
}
close $guides
puts "eco: exit nets by layer of their longest horizontal guide: $runs"

estimate_parasitics -global_routing
set slews {}
foreach net $long_nets {
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}
set slews [lsort -real -decreasing -index 1 $slews]
puts "eco: exit net slew from the guides, worst five:"
foreach entry [lrange $slews 0 4] {
  puts [format "  %s %.1f ps" {*}$entry]
}
global_route -start_incremental

route_eco $changed
