# Parasitics of the routed database for the ECO stage, in a session of their own because
# extraction drops the router's patches from the database
if {$::env(LEVEL) eq "ep_tile"} {
  source $::env(FLOW_DIR)/ep_tile/load.tcl
} else {
  source $::env(FLOW_DIR)/scripts/load.tcl
}

read_db $build/5_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
