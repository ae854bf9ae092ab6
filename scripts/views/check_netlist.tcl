set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set sdc_file $::env(CHECK_SDC)
set table_file $::env(CHECK_TABLE)
set design plumbline

source [file join [file dirname [info script]] libraries.tcl]
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

set faults 0

# Every driver carries parasitics, but for outputs that drive nothing
# (adders' spare carry outputs), which have no wire to extract.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found 0 partially unannotated drivers} $text]} {
  puts $text
  puts "fault: partial or unreadable parasitics"
  incr faults
}
set dangling 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [[get_pins $name] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
    puts "fault: $name drives loads without parasitics"
    incr faults
  } else {
    incr dangling
  }
}
puts "unannotated drivers: $unannotated, of which $dangling drive nothing"

# the constraints as sign-off reads them after the tree
set ::clock_tree_built 1
read_sdc -echo $sdc_file
set_propagated_clock [all_clocks]

# the port behind a chain of buffers, or nothing
proc port_behind {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      return [get_full_name [lindex $ports 0]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set inputs [get_pins -quiet -of_objects [[lindex $drivers 0] instance] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

# In operation scan_in is a false path, so the scan data pin of each chain's
# first register is left unconstrained. Nothing else may be.
sta::with_output_to_variable text { check_setup -verbose }
set heading ""
set chain_heads 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints\.} $line]} {
    set heading unconstrained
  } elseif {[regexp {^Warning} $line]} {
    set heading other
    puts "fault: $line"
    incr faults
  } elseif {$heading eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    set source [port_behind [get_pins $name]]
    if {[string match */SI $name] && [string match {scan_in\[*\]} $source]} {
      incr chain_heads
    } else {
      puts "fault: unconstrained endpoint $name"
      incr faults
    }
  } elseif {[string trim $line] ne ""} {
    puts "fault: $line"
    incr faults
  }
}
puts "unconstrained chain heads: $chain_heads"
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup slack %.3f ps, worst hold slack %.3f ps" $setup $hold]

# worst slack through each port, for the comparison of constraint files
set table [open $table_file w]
puts $table [format "worst %.3f %.3f" $setup $hold]
foreach port [get_ports *] {
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend slacks [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.3f $slack]}]
  }
  puts $table "port [get_full_name $port] [join $slacks { }]"
}
close $table

if {$faults} {
  puts "NETLIST FAIL: $faults faults"
  exit 1
}
puts "NETLIST PASS"
