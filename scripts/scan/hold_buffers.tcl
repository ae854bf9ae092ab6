# hold buffers of the routed layout, and those that serve only scan paths
read_lef {*}[lindex $::env(LEFS) 0]
foreach lef [lrange $::env(LEFS) 1 end] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. flow scan_procs.tcl]

# the chain-side inputs of the scan output gates, found by connectivity
array set chain_ends {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set iterm [scan_output_input $index]
  if {$iterm eq ""} {
    utl::error FLW 963 "no AND gate with test_mode drives scan_out\[$index\]"
  }
  set chain_ends([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) 1
}
if {[array size chain_ends] == 0} {
  utl::error FLW 964 "no scan output in $::env(DEF)"
}

# A buffer serves only scan paths when every load it reaches through other
# buffers is a scan data input or the chain-side input of a scan output gate.
proc scan_only {inst} {
  global verdict
  set name [$inst getName]
  if {[info exists verdict($name)]} {
    return $verdict($name)
  }
  set result 1
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    set result 0
  } else {
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      if {[info exists chain_ends([$load getName]/[[$iterm getMTerm] getName])]} {
        continue
      }
      if {[regexp {^(BUF|HB)} $master] && [scan_only $load]} {
        continue
      }
      set result 0
      break
    }
  }
  set verdict($name) $result
  return $result
}

set total 0
set scan 0
set area 0.0
set scan_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    utl::error FLW 961 "hold cell [$inst getName] is a [$master getName], not a buffer"
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr total
  set area [expr {$area + $cell_area}]
  if {[scan_only $inst]} {
    incr scan
    set scan_area [expr {$scan_area + $cell_area}]
  }
}
if {$total == 0} {
  utl::error FLW 962 "no hold buffer found in $::env(DEF)"
}

set report [open $::env(REPORT) w]
puts $report [format "hold buffers           %6d  %8.2f um2" $total $area]
puts $report [format "serving only scan      %6d  %8.2f um2" $scan $scan_area]
puts $report [format "serving functional     %6d  %8.2f um2" [expr {$total - $scan}] [expr {$area - $scan_area}]]
close $report
puts [format "hold buffers %d, %d of them only on scan paths (limit %d)" $total $scan $::env(SCAN_HOLD_MAX)]
if {$scan >= $::env(SCAN_HOLD_MAX)} {
  utl::error FLW 963 "$scan hold buffers serve only scan paths, $::env(SCAN_HOLD_MAX) or more"
}
