# setup repair before the tree
# The scan swap leaves weak flops on wide fan-outs, such as the gain register
# of the scalar unit, so sizing is done here rather than left for after CTS.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Spare groups go in once repair has settled the registers, because the
# update adders' result registers move by up to 10 um in repair, and their
# groups must stay beside them. The spare script's procedures share its
# variables, and hooks are sourced inside a procedure, so it runs at global
# level.
uplevel #0 [list source $::env(FLOW_DIR)/spares.tcl]
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/3_place.def

# Setup is worst at the slow corner, so the figures over both corners are
# those of the slow one.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement
report_worst_slack -max > $report
report_tns -max >> $report
report_design_area >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $report

source $::env(FLOW_DIR)/vt_report.tcl
report_slvt_share place
