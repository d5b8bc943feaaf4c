# Tile global routing, repair on its parasitics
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
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on global route parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_slack slow
report_slack fast
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100
# HB delay cells for hold, as in the clock tree stage
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 100
global_connect
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
write_db $build/5_1_grt.odb

# Timing on global route parasitics
estimate_parasitics -global_routing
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
