foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design plumbline
read_spef $::env(SPEF)
read_sdc $::env(SDC)

source [file dirname [info script]]/../open_drivers.tcl
if {[catch {loaded_open_drivers} counts]} {
  puts "FAIL $counts"
  exit 1
}
lassign $counts unannotated open_drivers
set instances [llength [get_cells *]]
puts [format "parasitics missing on %d loaded drivers (%d open outputs in all), %d instances" $open_drivers $unannotated $instances]
if {$open_drivers > 0.01 * $instances} {
  puts "FAIL parasitics are missing on more than 1% of the drivers, wrong file?"
  exit 1
}

# clock pins see the tree's real slews
set_propagated_clock [all_clocks]

read_saif -scope $::env(SCOPE) $::env(SAIF)

# A pin that the simulation does not reach would get a guessed activity, so
# the share of annotated pins is a check of its own.
with_output_to_variable text { report_activity_annotation }
puts $text
set annotated 0
set pins 0
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  }
}
if {$pins == 0} {
  puts "FAIL no activity annotation report"
  exit 1
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "annotated %d of %d pins, %.2f%%" $annotated $pins $share]
if {$share < 95.0} {
  puts "FAIL fewer than 95% of the pins have simulated activity"
  exit 1
}

report_power -digits 6
with_output_to_variable json { report_power -format json -digits 6 }

package require json
set power [json::json2dict $json]
set summary [open $::env(SUMMARY) w]
puts $summary "annotated_pct $share"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $power $group]} {
    puts "FAIL no $group group in the power report"
    exit 1
  }
  foreach part {internal switching leakage total} {
    if {![dict exists $power $group $part]} {
      puts "FAIL no $part power of $group in the report"
      exit 1
    }
    puts $summary "${group}_$part [dict get $power $group $part]"
  }
}
close $summary
