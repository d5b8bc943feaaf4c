# Evaluation cluster floorplan
source $::env(FLOW_DIR)/scripts/load.tcl

read_verilog $build/1_synth.v
link_design $level

# Outline
# Macros take 11,475 um2 and placed cells with taps about 3,600 um2, so the core of
# 33,410 um2 is at 45% after placement and near 46% once the clock tree and hold
# buffers are in. The cluster is wider than tall so that the tile, two clusters
# across and two high around the exchange, comes out 1.2 times as tall as wide.
# Both sizes are whole sites and rows. South faces the exchange.
set width 194.022
set height 176.31
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# The core snaps to whole rows and sites.
lassign [ord::get_core_area] core_left core_bottom core_right core_top

# Schedule
# Six 256x128 along the north edge, in pairs whose pin edges face a shared channel.
# Pairs stand back to back, the outer ones flush with the core edges, so no short
# rows are left beside them.
set schedule [macros_of fakeram_256x128 u_sched.* 6]
set sram_width 16.72
set sram_height 84.0
set channel [expr {($core_right - $core_left - 6 * $sram_width) / 3}]
# place_macro snaps the macros onto the pin tracks, which can move them up by a
# fraction of a row, so they stand one row below the core's top.
set y [expr {$core_top - $sram_height - 0.27}]
set x $core_left
foreach {west east} $schedule {
  place_at $west $x $y MY
  set x [expr {$x + $sram_width + $channel}]
  place_at $east $x $y R0
  set x [expr {$x + $sram_width}]
}

# Net store
# Five 128x64 copies flush with the south edge: copies 0 and 1 west of the
# evaluation core with their pins east, copies 2 to 4 east of it with their pins west.
# Gaps of 18 um leave rows long enough for taps beside the 2 um halos.
set store [macros_of fakeregfile_128x64 u_net.* 5]
set regfile_width 8.36
set gap 18.0
set x $core_left
foreach copy [lrange $store 0 1] {
  place_at $copy $x $core_bottom MY
  set x [expr {$x + $regfile_width + $gap}]
}
set evaluation_west [expr {$x - $gap}]

# Level sequencer memories
# The mask sits in the south-east corner with the level words on top of it, both
# with their pins west toward the sequencer. The level words keep two rows off the
# mask, because their lowest pin lies 48 nm above their edge and a wire to it breaks
# M4 spacing to the mask's obstruction when the two abut.
set mask [macros_of fakeram7_64x256 u_level_seq.* 1]
set level_word [macros_of fakeram7_64x28 u_level_seq.* 1]
set mask_x [expr {$core_right - 33.25}]
place_at $mask $mask_x $core_bottom R0
place_at $level_word [expr {$core_right - 14.63}] [expr {$core_bottom + 46.8 + 2 * 0.27}] R0

set x [expr {$mask_x - $gap - $regfile_width}]
foreach copy [lreverse [lrange $store 2 end]] {
  place_at $copy $x $core_bottom R0
  set x [expr {$x - $gap - $regfile_width}]
}
set evaluation_east [expr {$x + $gap + $regfile_width}]

# Rows and taps
# Rows within 2 um of a macro are cut. A tap every 25 um keeps every cell within the
# kit's 30 um, and rows too short for a tap are removed.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Pins
# Control, load, status, scan, reset and clock on the west edge between the net store
# and the schedule, from the top in the order of the data flow. Step results and
# received bits on the south edge, in front of the evaluation core.
set west_bottom [expr {$core_bottom + 33.6 + 3.0}]
set west_top [expr {$core_top - $sram_height - 3.0}]
set span [expr {$west_top - $west_bottom}]
foreach {pins from to} {
  {ctl_*}                                      0.85 1.0
  {ld_*}                                       0.45 0.85
  {eval_clk eval_rst_n scan_en test_mode scan_*} 0.3 0.45
  {sts_*}                                      0.0 0.3
} {
  set_io_pin_constraint -pin_names $pins \
    -region left:[expr {$west_bottom + $from * $span}]-[expr {$west_bottom + $to * $span}]
}
set_io_pin_constraint -pin_names {res_out* rcv_in*} \
  -region bottom:[expr {$evaluation_west + 3}]-[expr {$evaluation_east - 3}]
place_pins -hor_layers M4 -ver_layers M5

# Synthesis buffers
# ABC buffered for its own load estimate. Repair rebuffers from the placement.
remove_buffers

source $flow_dir/scripts/scan_swap.tcl
write_db $build/2_floorplan.odb
