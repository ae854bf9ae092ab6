# latency of each register group at each corner, and timing
proc clock_groups {} {
  set registers [all_registers -clock clk -edge_triggered -clock_pins]
  set port_pins [concat \
    [get_fanout -from [get_ports {chan_t* sched_valid sched_data* wgt_tready}] -endpoints_only] \
    [get_fanin -to [get_ports {chan_tready sched_ready wgt_tvalid wgt_tdata* wgt_tdest* wgt_tlast}] -startpoints_only]]
  set port_cells [get_cells -quiet -of_objects [get_pins -quiet $port_pins]]
  set groups [dict create registers {} ports {} lanes {} memories {}]
  set block [ord::get_db_block]
  foreach pin $registers {
    set cell [$pin instance]
    set master [[$block findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock]} {
      dict lappend groups memories $pin
      continue
    }
    if {[string match ICG* [$master getName]]} {
      continue
    }
    dict lappend groups registers $pin
    if {[string match "u_mac_array/g_lane*" [get_full_name $cell]]} {
      dict lappend groups lanes $pin
    }
  }
  set register_names [lmap pin [dict get $groups registers] {get_full_name $pin}]
  foreach cell [lsort -unique $port_cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      if {[get_full_name $pin] in $register_names} {
        dict lappend groups ports $pin
      }
    }
  }
  return $groups
}

proc pin_latency {pin corner} {
  set head "(clk ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc report_clock_groups {file} {
  set out [open $file w]
  set groups [clock_groups]
  foreach corner {slow fast} {
    set latencies {}
    dict for {name pins} $groups {
      foreach pin $pins {
        set latency [pin_latency $pin $corner]
        if {$latency ne ""} {
          dict lappend latencies $name $latency
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict get $latencies registers]] / [llength [dict get $latencies registers]]}]
    puts $out [format "corner %s, mean register latency %.1f ps" $corner $mean]
    puts $out [format "%-10s %6s %8s %8s %8s %8s %12s" group pins min mean max spread "off mean"]
    dict for {name values} $latencies {
      if {[llength $values] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set off [expr {max(abs($low - $mean), abs($high - $mean))}]
      puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %12.1f" $name [llength $values] $low $average $high [expr {$high - $low}] $off]
    }
    puts $out ""
  }

  with_output_to_variable text {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_clock_skew -clock clk
    report_clock_skew -clock apb_clk
    foreach corner {slow fast} {
      report_checks -path_delay max -corner $corner -format end -group_path_count 3
      report_checks -path_delay min -corner $corner -format end -group_path_count 3
    }
  }
  puts $out $text
  close $out
}
