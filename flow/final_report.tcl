source $::env(FLOW_DIR)/clock_report.tcl

# The stock report annotates one corner, which leaves fast-corner hold a few
# ps off sign-off. Each corner reads the extracted parasitics here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_clock_groups $::env(REPORTS_DIR)/6_final_timing.rpt

set out [open $::env(REPORTS_DIR)/6_final_timing.rpt a]
with_output_to_variable text {
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $out $text
close $out

source $::env(FLOW_DIR)/vt_report.tcl
report_slvt_share final
