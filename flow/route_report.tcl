set report $::env(REPORTS_DIR)/5_global_route.rpt
estimate_parasitics -global_routing
with_output_to_variable text {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
  }
  report_design_area
}
set out [open $report w]
puts $out $text
close $out

source $::env(FLOW_DIR)/vt_report.tcl
report_slvt_share groute
