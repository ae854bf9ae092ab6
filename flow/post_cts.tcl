source $::env(FLOW_DIR)/clock_report.tcl

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_clock_tree.rpt

source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Repair before the tree moves most flops to RVT for power, and flops stay
# LVT by plan, so they are set back here and held from later repair.
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^((SDFH|DFFHQN|DFFASRHQN)x[0-9]+_ASAP7_75t_)([A-Z]+)$} $master -> base kind flavor]} {
    continue
  }
  if {$flavor ne "L"} {
    $inst swapMaster [[ord::get_db] findMaster ${base}L]
    incr restored
  }
  $inst setDoNotTouch 1
}
utl::info FLW 924 "$restored flops set back to LVT"

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_cts_repaired.rpt

source $::env(FLOW_DIR)/vt_report.tcl
report_slvt_share cts

# the repaired tree for the timing by class of path
write_def $::env(RESULTS_DIR)/4_cts.def
