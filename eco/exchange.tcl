# Exchange, revision B: repair on revision A's routed database at the tightened port budgets
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/../eco/common.tcl
set start $::env(REVB_START)

read_db $start/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
hold_clock_network eval_clk
set before [cell_state]
remove_fillers
global_route -start_incremental

# Parasitics
# Revision A's extraction, with placement estimates for the nets that repair adds
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $start/6_final.spef
}
puts "eco: before"
report_slack slow
report_slack fast
report_checks -through [get_ports port_out*] -scenes slow -format end -group_path_count 5
report_check_types -max_slew -violators

# Repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 100
place_changed $before
global_connect

require_slack
report_check_types -max_slew -violators

lassign [changed_cells $before] added moved resized
puts [format "eco: %d cells added, %d moved, %d resized" [llength $added] [llength $moved] [llength $resized]]
route_eco [nets_of_cells [concat $added $moved $resized]]
