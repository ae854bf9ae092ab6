# The chains stitched after global placement ignore the clock tree, so
# neighbours can sit on leaves whose arrivals differ by more than their short
# wire, and hold repair then pads the scan data inputs. Here every chain is
# stitched again with the tree built: the flops of one leaf net follow each
# other, from the latest clock arrival to the earliest, and a chain moves to
# the next leaf only once per leaf. Strips across the die and the climb and
# descent within each strip stay as after placement, so the chain ends stay
# near the scan ports on the south edge.
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_DIR)/scan_procs.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sinks_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# clock arrival of every register at the fast corner, where hold binds
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match SDFH* [get_property [$pin instance] ref_name]]} {
    continue
  }
  with_output_to_variable text {report_arrival -scene fast -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 951 "no clock arrival at [get_full_name $pin]"
  }
  set inst [$block findInst [get_full_name [$pin instance]]]
  dict set arrivals [$inst getName] [expr {($early + $late) / 2}]
}

# old stitching off: scan data inputs, scan output gates, and the nets,
# buffers and inverters that served only them
set gate_inputs {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set gate_input [scan_output_input $index]
  if {$gate_input eq ""} {
    utl::error FLW 952 "no AND gate with test_mode drives scan_out\[$index\]"
  }
  lappend gate_inputs $gate_input
}
set chain_count [llength $gate_inputs]

# A chain starts after its port's buffer, which the clock tree stage holds
# with the port net. Repair can leave a lone inverter there in place of a
# buffer or a pair, and the chain then starts after it, inverted, which the
# scan shift counts.
proc chain_head {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength [$net getBTerms]] > 0 && [llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set heads {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend heads [chain_head "scan_in\[$index\]"]
}

set freed {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SI]
    lappend freed [[$iterm getNet] getName]
    $iterm disconnect
  }
}
foreach iterm $gate_inputs {
  lappend freed [[$iterm getNet] getName]
  $iterm disconnect
}
set head_names [lmap net $heads {$net getName}]
set removed_buffers 0
set removed_nets 0
while {[llength $freed] > 0} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [$net getName] in $head_names || [sinks_of $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [$driver isDoNotTouch]} {
    continue
  }
  if {$driver ne "" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend freed [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed_buffers
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
utl::info FLW 953 "old chains removed with $removed_nets nets and $removed_buffers buffers and inverters"

# scan flops by clock, a synchronizer's first stage followed by its second
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(SYNC_FIRST_STAGES) [string map {\\ ""} $name]]} {
    set second [$block findInst [string map {"stage\\\[0\\\]" "stage\\\[1\\\]" "stage\[0\]" "stage\[1\]"} $name]]
    dict set second_stages [$second getName] $inst
  }
}
set followers {}
dict for {second first} $second_stages {
  dict set followers [$first getName] [$block findInst $second]
}

set flops {clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $second_stages [$inst getName]]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $followers [$inst getName]]} {
    lappend members [dict get $followers [$inst getName]]
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_source $clock_net]
  if {![dict exists $flops $clock]} {
    utl::error FLW 954 "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock [list {*}[center $inst] [$clock_net getName] [dict get $arrivals [$inst getName]] $members]
}

# Strips of equal flop count, cut between leaves where the count allows.
# Units are {x y leaf arrival members}.
proc strips {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 4]]
  }
  set leaves {}
  foreach unit $units {
    dict lappend leaves [lindex $unit 2] $unit
  }
  set order {}
  dict for {leaf members} $leaves {
    set x 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit 0]}]
    }
    lappend order [list [expr {$x / [llength $members]}] [lsort -real -index 0 $members]]
  }
  set sequence {}
  foreach leaf [lsort -real -index 0 $order] {
    lappend sequence {*}[lindex $leaf 1]
  }

  # Chain lengths differ by one flop at most. A synchronizer pair is never
  # split, so a cut that would fall inside one moves by a flop.
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]
  set result {}
  set strip {}
  set filled 0
  set index 0
  foreach unit $sequence {
    set size [llength [lindex $unit 4]]
    set target [expr {$base + ($index < $extra ? 1 : 0)}]
    if {$index < $count - 1 && $filled + $size > $target} {
      lappend result $strip
      set strip {}
      set filled 0
      incr index
    }
    lappend strip $unit
    incr filled $size
  }
  lappend result $strip
  return $result
}

# Within a strip, leaves climb the west half and come down the east half,
# and each leaf runs from its latest arrival to its earliest.
proc order_strip {strip} {
  set leaves {}
  foreach unit $strip {
    dict lappend leaves [lindex $unit 2] $unit
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set count [llength $members]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] [lsort -real -decreasing -index 3 $members]]
  }
  set groups [lsort -real -index 0 $groups]
  set half [expr {[llength $groups] / 2}]
  set up [lsort -real -index 1 [lrange $groups 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $groups $half end]]
  set chain {}
  foreach group [concat $up $down] {
    foreach unit [lindex $group 2] {
      lappend chain {*}[lindex $unit 4]
    }
  }
  return $chain
}

set chains {}
foreach {clock count} [list clk $::env(SCAN_CHAINS_CLK) apb_clk $::env(SCAN_CHAINS_APB_CLK)] {
  foreach strip [strips [dict get $flops $clock] $count] {
    lappend chains [order_strip $strip]
  }
}
if {[llength $chains] != $chain_count} {
  utl::error FLW 955 "[llength $chains] chains for $chain_count scan ports"
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set net [lindex $heads $index]
  set leaf_changes 0
  set leaf ""
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set this_leaf [[[$inst findITerm CLK] getNet] getName]
    if {$this_leaf ne $leaf} {
      incr leaf_changes
      set leaf $this_leaf
    }
  }
  [lindex $gate_inputs $index] connect $net
  set first [lindex $chain 0]
  puts $report [format "%2d %-8s %6d flops %4d leaves %s %s" $index \
    [clock_source [[$first findITerm CLK] getNet]] [llength $chain] $leaf_changes \
    [$first getName] [[lindex $chain end] getName]]
  incr index
}
close $report
utl::info FLW 956 "stitched $index scan chains again along the clock tree"
