# Tile power grid stage, on the floorplan
source $::env(FLOW_DIR)/ep_tile/load.tcl

read_db $build/2_floorplan.odb
source $::env(FLOW_DIR)/ep_tile/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/2_pdn.odb
