# Picture of the placed tile
source $::env(FLOW_DIR)/scripts/image.tcl
