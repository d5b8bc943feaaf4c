# Exchange floorplan
source $::env(FLOW_DIR)/scripts/load.tcl

read_verilog $build/1_synth.v
link_design $level

# Outline
# A band between the cluster rows: clusters 0 and 1 above, 2 and 3 below, the
# neighbouring tile's port to the east. Macros take 9,831 um2 and placed cells with
# taps about 3,250 um2, so the core of 29,650 um2 is at 44% after placement.
set width 340.0
set height 90.0
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# The core snaps to whole rows and sites.
lassign [ord::get_core_area] core_left core_bottom core_right core_top

# Schedule
# Seven 256x128 flush with the south edge. Macros 0 to 5 stand in pairs whose pin
# edges face a shared channel, and macro 6 faces the east channel with the port
# pins. The west channel takes the control and load ports.
set schedule [macros_of fakeram_256x128 g_schedule* 7]
set sram_width 16.72
set west_channel 20.0
set channel [expr {($core_right - $core_left - $west_channel - 7 * $sram_width) / 4}]
set x [expr {$core_left + $west_channel}]
set channels {}
foreach {west east} $schedule {
  place_at $west $x $core_bottom MY
  set x [expr {$x + $sram_width}]
  lappend channels $x
  if {$east eq ""} {
    break
  }
  set x [expr {$x + $channel}]
  place_at $east $x $core_bottom R0
  set x [expr {$x + $sram_width}]
}

# Rows and taps
# Rows within 2 um of a macro are cut. A tap every 25 um keeps every cell within the
# kit's 30 um, and rows too short for a tap are removed.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Pins
# Each cluster's results and received bits face it: clusters 0 and 2 at the channel
# of macros 0 and 1 in the west half, 1 and 3 at that of macros 4 and 5 in the east.
proc bits {name first} {
  set names {}
  for {set bit $first} {$bit < $first + 16} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
foreach {cluster edge channel_index} {0 top 0 1 top 2 2 bottom 0 3 bottom 2} {
  set from [expr {[lindex $channels $channel_index] + 3}]
  set to [expr {$from + $channel - 6}]
  set_io_pin_constraint -pin_names [concat [bits res_in [expr {16 * $cluster}]] \
    [bits rcv_out [expr {16 * $cluster}]]] -region $edge:$from-$to
}
set_io_pin_constraint -pin_names {port_in* port_out*} -region right:4-[expr {$height - 4}]
set_io_pin_constraint -pin_names {ctl_* ld_* sts_* scan_* test_mode eval_clk eval_rst_n} \
  -region left:4-[expr {$height - 4}]
place_pins -hor_layers M4 -ver_layers M5

# Synthesis buffers
# ABC buffered for its own load estimate. Repair rebuffers from the placement.
remove_buffers

source $flow_dir/scripts/scan_swap.tcl
write_db $build/2_floorplan.odb
