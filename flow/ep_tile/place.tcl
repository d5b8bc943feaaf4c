# Tile placement: global, scan stitching, repair, detailed
source $::env(FLOW_DIR)/ep_tile/load.tcl

read_db $build/2_pdn.odb
read_tile_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

# Global placement
# The ring cells stay where the floorplan put them, then join legalization.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
set ring_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr ring_cells
  }
}
puts "ring: $ring_cells cells released for legalization"
source $flow_dir/ep_tile/scan_stitch.tcl
write_db $build/3_1_global_place.odb

# Repair
# buffer_ports and repair_design pass over scan_en and test_mode while case analysis holds
# them, and their nets reach every scan flop, clock gate and partition. The functional
# values come back for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max
repair_timing -setup -setup_margin 10 -max_utilization 70 -repair_tns 100
global_connect

# Detailed placement
# Legalization moves the repair buffers far enough to put a few long nets back over the
# slew limit, so those are repaired once more from the legal placement.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/3_place.odb

# Reports with placement parasitics
estimate_parasitics -placement
set reports $build/reports
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/3_place_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded > $reports/3_place_hold_$corner.rpt
  report_slack $corner
}
report_design_area
report_cell_usage -verbose -file $reports/3_place_cells.rpt

# Ring cells against their pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set worst 0.0
for {set bit 0} {$bit < 512} {incr bit} {
  foreach {stage port} {north ring_in south ring_out} {
    set flop [$block findInst "u_ring_$stage.stage\\\[$bit\\\]\$_DFF_P_"]
    set pin [[$block findBTerm "$port\[$bit\]"] getBBox]
    set offset [expr {abs(([[$flop getBBox] xMin] - [$pin xMin]) / double($dbu))}]
    set worst [expr {max($worst, $offset)}]
  }
}
puts [format "ring: every flop within %.2f um of its pin in x" $worst]
