source [file join [file dirname [info script]] check_common.tcl]

# scan chains, traced from each scan input
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driven_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [signal_pins $driver in]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# the next scan flop, also behind buffers and inverters that repair added
proc next_in_chain {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # Repair may also use a clock inverter (CKINVDC) as a plain inverter.
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set next [next_in_chain [[lindex [signal_pins $inst out] 0] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# A test case can change the chains here, to show that the check fails.
if {[info exists ::env(CHAIN_EDIT)] && $::env(CHAIN_EDIT) ne ""} {
  source $::env(CHAIN_EDIT)
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_clocks {}
set chain_lengths {}
set problems {}
set revisits {}
set leaf_count 0
set stitched 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  set leaves {}
  set leaf ""
  set inst [expr {$net eq "NULL" ? "" : [next_in_chain $net]}]
  while {$inst ne "" && $length <= $scan_flops} {
    dict set clocks [driven_source [[$inst findITerm CLK] getNet]] 1
    set this_leaf [[[$inst findITerm CLK] getNet] getName]
    if {$last ne "" && [string match [dict get $settings SYNC_FIRST_STAGES] [plain_name $last]]} {
      set this_leaf $leaf
    }
    if {$this_leaf ne $leaf} {
      if {[dict exists $leaves $this_leaf]} {
        lappend revisits "chain $index returns to leaf $this_leaf at [plain_name $inst]"
      }
      dict set leaves $this_leaf 1
      set leaf $this_leaf
    }
    incr length
    set last $inst
    set inst [next_in_chain [[$inst findITerm QN] getNet]]
    set name [plain_name $last]
    if {[string match [dict get $settings SYNC_FIRST_STAGES] $name] && $inst ne "" &&
        [plain_name $inst] ne [string map {stage\[0\] stage\[1\]} $name]} {
      lappend problems "chain $index leaves $name for [plain_name $inst]"
    }
  }
  incr stitched $length
  if {$length == 0} {
    lappend problems "chain $index is empty"
    continue
  }
  if {[dict size $clocks] != 1} {
    lappend problems "chain $index mixes [dict keys $clocks]"
  }
  if {[string match [dict get $settings SYNC_FIRST_STAGES] [plain_name $last]]} {
    lappend problems "chain $index ends on [plain_name $last]"
  }
  lappend chain_clocks [lindex [dict keys $clocks] 0]
  lappend chain_lengths [lindex [dict keys $clocks] 0] $length
  incr leaf_count [dict size $leaves]
}
set clk_chains [llength [lsearch -all -exact $chain_clocks clk]]
set apb_chains [llength [lsearch -all -exact $chain_clocks apb_clk]]
result [expr {$clk_chains == [dict get $settings SCAN_CHAINS_CLK] &&
              $apb_chains == [dict get $settings SCAN_CHAINS_APB_CLK] &&
              $stitched == $scan_flops && [llength $problems] == 0}] "scan chains" \
  "$clk_chains on clk, $apb_chains on apb_clk, $stitched of $scan_flops scan flops stitched [lrange $problems 0 2]"


# clk chains within one flop of each other
set clk_lengths {}
foreach {clock length} $chain_lengths {
  if {$clock eq "clk"} {
    lappend clk_lengths $length
  }
}
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest [tcl::mathfunc::max {*}$clk_lengths]
result [expr {$longest - $shortest <= 1}] "chain lengths" "clk chains of $shortest to $longest flops"

# Neighbours share a leaf of the clock tree where they can: a chain that
# leaves a leaf net never comes back to it. A synchronizer's second stage
# follows its first stage on whatever leaf it sits.
result [expr {[llength $revisits] == 0}] "chain order by clock leaf" \
  "$leaf_count leaf runs in all chains, [llength $revisits] returns to a leaf [lrange $revisits 0 2]"

# scan outputs gated by test_mode
proc through_buffers {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[lindex [signal_pins $driver in] 0] getNet]
  }
  return ""
}
set ungated {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set gate [through_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set gated 0
  if {$gate ne "" && [string match AND2* [[$gate getMaster] getName]]} {
    foreach iterm [signal_pins $gate in] {
      if {[driven_source [$iterm getNet]] eq "test_mode"} {
        set gated 1
      }
    }
  }
  if {!$gated} {
    lappend ungated "scan_out\[$index\]"
  }
}
result [expr {[llength $ungated] == 0}] "scan outputs gated by test_mode" \
  "$index outputs, [llength $ungated] not gated [lrange $ungated 0 2]"

if {$failures > 0} {
  puts "scan chain check: $failures failed"
  exit 1
}
puts "scan chain check: passed"
