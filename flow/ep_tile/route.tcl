# Tile detailed routing and fill
source $::env(FLOW_DIR)/ep_tile/load.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]
set reports $build/reports

# Route on the guides that the global route stage saved
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/logs/maze.log \
  -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after detailed routing"
}

write_db $build/5_2_route.odb

# Fill every free site of the rows
# The fillers carry only the rails, so they go in after routing. Each threshold voltage
# has its own implant layer, so every flavour's fillers are offered.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/5_route.odb
