set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/scan_procs.tcl

# Scan flops by clock. A synchronizer's first stage travels with its second
# stage, so that no chain leaves the first stage for anything else.
set units {clk {} apb_clk {}}
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(SYNC_FIRST_STAGES) [string map {\\ ""} $name]]} {
    set second [$block findInst [string map {"stage\\\[0\\\]" "stage\\\[1\\\]" "stage\[0\]" "stage\[1\]"} $name]]
    if {$second eq "NULL"} {
      utl::error FLW 931 "no second stage for $name"
    }
    dict set second_stages [$second getName] $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $second_stages $name]} {
    continue
  }
  set members [list $inst]
  foreach {second first} $second_stages {
    if {$first eq $inst} {
      lappend members [$block findInst $second]
    }
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $clock]} {
    utl::error FLW 932 "scan flop $name is clocked from '$clock'"
  }
  dict lappend units $clock [concat [center $inst] [list $members]]
}

# Each clock's flops are cut into strips of equal count across the die. A
# chain climbs the west half of its strip and comes down the east half, so it
# starts and ends near the south edge where the scan ports are.
proc cut_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set strip {}
  set filled 0
  set index 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= ($index + 1) * $total / double($count) && $index < $count - 1} {
      lappend chains $strip
      set strip {}
      incr index
    }
  }
  lappend chains $strip
  set ordered {}
  foreach strip $chains {
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set chain {}
    foreach unit [concat $up $down] {
      lappend chain {*}[lindex $unit 2]
    }
    lappend ordered $chain
  }
  return $ordered
}

set chains [concat \
  [cut_chains [dict get $units clk] $::env(SCAN_CHAINS_CLK)] \
  [cut_chains [dict get $units apb_clk] $::env(SCAN_CHAINS_APB_CLK)]]

# stitch, and gate each scan output with test_mode
set test_mode [port_net test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set sinks 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      break
    }
    odb::dbNet_destroy $old
    set old "NULL"
    if {$driver ne ""} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      if {[llength $inputs] == 1} {
        set old [lindex $inputs 0]
      }
    }
  }

  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set output [odb::dbNet_create $block "scan_out_net_$index"]
  [$gate findITerm Y] connect $output
  $port connect $output
  set pin [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}]
  $gate setLocation $x [$core yMin]
  $gate setPlacementStatus PLACED

  set first [lindex $chain 0]
  set clock [clock_source [[$first findITerm CLK] getNet]]
  puts $report [format "%2d %-8s %6d %s %s" $index $clock [llength $chain] \
    [$first getName] [[lindex $chain end] getName]]
  incr index
}
close $report
utl::info FLW 933 "stitched $index scan chains"

global_connect
