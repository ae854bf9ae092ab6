source $::env(FLOW_DIR)/scan_stitch.tcl
