source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/check_placed.tcl
