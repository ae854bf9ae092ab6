source $::env(FLOW_DIR)/clock_report.tcl

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_clock_tree.rpt

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_cts_repaired.rpt
