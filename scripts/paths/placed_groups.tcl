# Setup slack of the lane groups of paths, at SS with the flow's constraints
# (uncertainty and OCV), on the placed design or after the clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GROUPS_ODB) $::env(GROUPS_SDC)
if {$::env(GROUPS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc group {title from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "FAIL $title: [llength $from] start and [llength $to] end pins"
    exit 1
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $title: no path"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-44s %8.1f ps  %s -> %s" $title [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set lane_clocks [get_pins -quiet {u_mac_array/g_lane*/CLK}]
set lane_data [get_pins -quiet {u_mac_array/g_lane*/D}]
set sum_data [concat [get_pins -quiet {u_mac_array/u_lane_sum/*/D}] [get_pins -quiet {u_mac_array/u_acc_*/D}]]
set acc_clocks [get_pins -quiet {u_mac_array/u_acc_*/CLK}]
set acc_data [get_pins -quiet {u_mac_array/u_acc_*/D}]
set sequencer_clocks [get_pins -quiet {u_pm_seq/*/CLK}]

puts "group                                        slack      worst path"
group "transport, lanes to lane sum and accumulator" $lane_clocks $sum_data
group "accumulator loop" $acc_clocks $acc_data
group "operand fan-out, sequencer to lanes" $sequencer_clocks $lane_data
for {set lane 0} {$lane < $::env(GROUPS_LANES)} {incr lane} {
  group "operand fan-out to lane $lane" $sequencer_clocks [get_pins -quiet "u_mac_array/g_lane\\\[$lane\\\]*/D"]
}
report_worst_slack -max
