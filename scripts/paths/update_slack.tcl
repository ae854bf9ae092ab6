# usage: tclsh update_slack.tcl SETUP_TABLE HOLD_TABLE REPORT
# slack at the D pins of the update adders' result registers, from the
# worst path to each endpoint in the tables of run.sh
lassign $argv setup_table hold_table report_file

proc read_slack {file} {
  set slack {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "path"} {
      continue
    }
    set end [lindex $fields 4]
    if {[regexp {^(u_mac_array/g_lane\[(\d+)\]\.u_lane/u_update_([iq]))/result\[(\d+)\]\$_DFF_P_/D$} $end -> adder lane part bit]} {
      dict set slack $adder $bit [lindex $fields 1]
    }
  }
  close $channel
  return $slack
}

set setup [read_slack $setup_table]
set hold [read_slack $hold_table]

set adders [lsort [dict keys $setup]]
if {[llength $adders] != 8} {
  puts "UPDATE SLACK FAIL: [llength $adders] update adders in $setup_table, expected 8"
  exit 1
}
set report [open $report_file w]
puts $report [format "%-44s %9s %9s %4s %9s %9s %4s" adder "setup D0" "setup" bit "hold D0" "hold" bit]
set worst_setup 1e9
set worst_hold 1e9
foreach adder $adders {
  set row [list $adder]
  foreach table [list $setup $hold] {
    if {![dict exists $table $adder] || [dict size [dict get $table $adder]] != 16} {
      puts "UPDATE SLACK FAIL: $adder lacks result D pins"
      exit 1
    }
    set bits [dict get $table $adder]
    set worst_bit [lindex [lsort -real -stride 2 -index 1 $bits] 0]
    lappend row [dict get $bits 0] [dict get $bits $worst_bit] $worst_bit
  }
  puts $report [format "%-44s %9.2f %9.2f %4d %9.2f %9.2f %4d" {*}$row]
  set worst_setup [expr {min($worst_setup, [lindex $row 2])}]
  set worst_hold [expr {min($worst_hold, [lindex $row 5])}]
}
puts $report [format "worst setup at SS %.2f ps, worst hold at FF %.2f ps" $worst_setup $worst_hold]
close $report

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "UPDATE SLACK FAIL: negative slack at a result register"
  exit 1
}
puts "UPDATE SLACK PASS"
