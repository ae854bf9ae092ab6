set corner $::env(PATHS_CORNER)
set spef $::env(PATHS_SPEF)

foreach lef $::env(LEFS) {
  read_lef $lef
}

# libraries of the corner, the releases that the flow reads
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_verilog $::env(PATHS_NETLIST)
link_design plumbline

read_spef $spef

# The constraints count port budgets from the mean clock arrival of the
# registers, which needs the built tree. The layout tool leaves the macros
# out of that mean, where the plain timer would count their clock pins.
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the constraints have asked for a clock arrival, the timer keeps the
# reduced nets of that moment, so the parasitics are read again.
read_spef $spef

source [file dirname [info script]]/../open_drivers.tcl
if {[catch {loaded_open_drivers} counts]} {
  puts "FAIL $counts"
  exit 1
}
lassign $counts unannotated open_drivers
set instances [llength [get_cells *]]
puts "parasitics missing on $open_drivers connected drivers of $instances instances ($unannotated unannotated in all)"
if {$open_drivers > 0.01 * $instances} {
  puts "FAIL parasitics are missing on more than 1% of the drivers"
  exit 1
}

# unit of a pin, by the first level of its name
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return port:[regsub {\[\d+\]$} [get_full_name $pin] {}]
  }
  set instance [get_full_name [$pin instance]]
  if {[string first / $instance] < 0} {
    return top
  }
  return [lindex [split $instance /] 0]
}

proc memory {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [string match fakeram* [get_property [$pin instance] ref_name]]} {
      return [get_full_name [$pin instance]]
    }
  }
  return -
}

proc write_paths {out kind path_ends} {
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $out [join [list $kind [format %.2f [expr {[$path_end slack] * 1e12}]] [string map {" " _} [$path_end check_role]] \
      [get_full_name $start] [get_full_name $end] [unit $start] [unit $end] [memory $path_end]] \t]
  }
}

# the worst path to every endpoint, and every worst path from or to a memory
set side [dict get {setup max hold min} $::env(PATHS_CHECK)]
set out [open $::env(PATHS_TABLE) w]
write_paths $out path [find_timing_paths -path_delay $side -group_path_count 100000000 -sort_by_slack]

set memories [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $memories] == 0} {
  puts "FAIL no memory macros in the netlist"
  exit 1
}
write_paths $out memory [find_timing_paths -path_delay $side -from $memories -group_path_count 100000000]
write_paths $out memory [find_timing_paths -path_delay $side -to $memories -group_path_count 100000000]

puts $out "worst\t[format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]]"
puts $out end
close $out
