source $::env(FLOW_DIR)/scan_stitch.tcl

# The spare script's procedures share its variables, and hooks are sourced
# inside a procedure, so it runs at global level.
uplevel #0 [list source $::env(FLOW_DIR)/spares.tcl]
