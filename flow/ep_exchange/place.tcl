# Exchange placement: global, scan stitching, repair with a reset tree, detailed
source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/2_pdn.odb
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6

# Global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
source $flow_dir/scripts/scan_stitch.tcl
write_db $build/3_1_global_place.odb

# Repair
# buffer_ports and repair_design pass over nets that case analysis holds, and scan_en
# reaches every scan flop and clock gate. Its functional value is lifted for them, so
# the port gets one buffer and a tree behind it, and set again for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
source $flow_dir/scripts/reset_tree.tcl
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
repair_timing -setup -setup_margin 10 -max_utilization 70 -repair_tns 100
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/3_place.odb

# Reports at the slow corner with placement parasitics
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/3_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/3_place_hold_fast.rpt
report_slack slow
report_slack fast
report_design_area
report_cell_usage -verbose -file $reports/3_place_cells.rpt

# Threshold voltage mix of the standard cells, taps left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mix {L {0 0.0} R {0 0.0} SL {0 0.0}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    continue
  }
  lassign [dict get $mix $vt] count area
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set mix $vt [list [incr count] $area]
}
set cells [tcl::mathop::+ {*}[lmap {vt entry} $mix {lindex $entry 0}]]
set total [tcl::mathop::+ {*}[lmap {vt entry} $mix {lindex $entry 1}]]
foreach {vt entry} $mix {
  lassign $entry count area
  puts [format "Vt %-2s %6d cells (%4.1f%%), %8.1f um2 (%4.1f%%)" $vt $count \
    [expr {100.0 * $count / $cells}] $area [expr {100.0 * $area / $total}]]
}
