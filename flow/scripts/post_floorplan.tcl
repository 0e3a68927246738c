source $::env(FLOW_DIR)/scripts/scan_swap.tcl
source $::env(FLOW_DIR)/scripts/regions.tcl
