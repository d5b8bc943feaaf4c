# Global routing and timing on its parasitics
source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $build/reports

# Layers
# M6 is the top layer of the partition, since the top routes over it on M7. The clock
# stays on M4 to M6, where the tree was sized. Fewer tracks are offered on M2 and M3,
# which the cell pins and the rails crowd, so that the router spreads to the upper layers
# and detailed routing has room left.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on global route parasitics
# Routed wires are longer than the placement estimate, most of all to the memories' pins
# on their west edges, so setup and hold are repaired again before detailed routing.
estimate_parasitics -global_routing
report_slack slow
report_slack fast
repair_design
repair_timing -setup -setup_margin 5 -max_utilization 70 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_utilization 70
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
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_check_types -max_slew -max_capacitance -violators
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/5_1_grt_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/5_1_grt_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $reports/5_1_grt_hold_slow.rpt
