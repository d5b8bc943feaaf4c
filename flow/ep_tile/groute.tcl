# Tile global routing
source $::env(FLOW_DIR)/ep_tile/load.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]
set reports $build/reports

# Layers
# The tile routes over the partitions on M7 and under its M8 and M9 mesh. As in the
# partitions, M2 and M3 offer fewer tracks, since the cell pins and rails crowd them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# Route
# Nets from the hub to the eastern clusters have both ends west of the middle channel
# and east of it, so their straight routes cross a partition. FastRoute leaves them
# there as overflow for many slow iterations (331,000 gcells over two iterations in a
# trial); CUGR's maze stage detours them through the channels and finishes in seconds.
# The resizer cannot build its trees from CUGR's routes (RSZ-0074), so the tile is
# repaired at the clock tree stage and again after detailed routing, not here.
global_route -use_cugr -congestion_report_file $reports/5_1_congestion.rpt -verbose
write_db $build/5_1_grt.odb

# Timing on placement estimates, with clock wires on M5 as at the clock tree stage
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_slack slow
report_slack fast
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set tns [sta::total_negative_slack_scene_cmd $scene min]
  puts [format "%s corner: hold TNS %s (ps)" $corner [sta::format_time $tns 1]]
  report_clock_skew -setup -include_internal_latency -scenes $corner
}
report_check_types -max_slew -max_capacitance -violators
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/5_1_grt_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/5_1_grt_hold_fast.rpt
