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

# The spare flip-flops hang on the ungated clk tree, so they cost power at
# idle (doc/plan.rst "Spare cells"). Their cost is their own power and the
# charge of their clock pins on the tree's last nets, C V^2 f, which the
# report books to the tree's buffers. Buffers that would drive only spares do
# not occur: the tree builder hangs the spares on the register tree's leaves.
if {[info exists ::env(SPARES_SUMMARY)]} {
  set flops [get_cells -quiet $::env(SPARE_FLOPS)]
  if {[llength $flops] == 0} {
    puts "FAIL no instance matches the spare flip-flops' pattern $::env(SPARE_FLOPS)"
    exit 1
  }
  # internal, switching, leakage and total power of each instance; the
  # report's -instances form writes past with_output_to_variable
  set own 0.0
  foreach flop $flops {
    set parts [sta::instance_power $flop [sta::cmd_scene]]
    set total [lindex $parts 3]
    if {[llength $parts] != 4 || ![string is double -strict $total]} {
      puts "FAIL cannot read the power of [get_full_name $flop]: $parts"
      exit 1
    }
    set own [expr {$own + $total}]
  }
  set period [get_property [get_clocks clk] period]
  set farads 0.0
  foreach flop $flops {
    set clock_pin [get_pins -quiet [get_full_name $flop]/CLK]
    if {[llength $clock_pin] != 1} {
      puts "FAIL spare flip-flop [get_full_name $flop] has no pin CLK"
      exit 1
    }
    set port [get_lib_pins -quiet */[get_property $flop ref_name]/CLK]
    if {[llength $port] != 1} {
      puts "FAIL no single Liberty pin CLK of [get_property $flop ref_name]"
      exit 1
    }
    set cap [get_property $port capacitance]
    set farads [expr {$farads + [sta::capacitance_ui_sta $cap]}]
  }
  set volts $::env(SUPPLY_V)
  set load [expr {$farads * $volts * $volts / [sta::time_ui_sta $period]}]
  set out [open $::env(SPARES_SUMMARY) w]
  puts $out "spare_flops [llength $flops]"
  puts $out "spare_own_w $own"
  puts $out "spare_clock_pins_f $farads"
  puts $out "spare_clock_load_w $load"
  close $out
}
