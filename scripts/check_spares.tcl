source [file dirname [info script]]/check_common.tcl

if {[info exists ::env(SPARE_EDIT)] && $::env(SPARE_EDIT) ne ""} {
  source $::env(SPARE_EDIT)
}

# the group of the plan, by kind: master and count
set group_mix {
  tie   TIELOx1_ASAP7_75t_L  1
  inv   INVx1_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  ao21  AO21x1_ASAP7_75t_L   1
  oa21  OA21x2_ASAP7_75t_L   1
  nor4  NOR4xp75_ASAP7_75t_L 2
  and4  AND4x1_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L   1
  mux2  AO22x1_ASAP7_75t_L   1
  dff   DFFHQNx1_ASAP7_75t_L 1
}
set lane_groups_per_adder 3
set lane_reach_um 10.0
set share_range {1.0 2.0}

# spares by group
set groups {}
set kinds {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
  }
  set name [$inst getName]
  if {[regexp {^spare_([a-z]+)_(\d+)_([a-z0-9]+)(?:_\d+)?$} $name -> region index kind]} {
    dict lappend groups ${region}_$index $inst
    dict incr kinds [$master getName]
  } elseif {[string match spare_* $name]} {
    result 0 "spare names" "$name does not follow spare_REGION_GROUP_KIND_COPY"
  }
}

# every group holds the whole mix
set incomplete {}
set regions {}
dict for {group members} $groups {
  dict incr regions [lindex [split $group _] 0]
  set found {}
  foreach inst $members {
    regexp {_([a-z0-9]+)(?:_\d+)?$} [$inst getName] -> kind
    dict lappend found $kind [[$inst getMaster] getName]
  }
  foreach {kind master count} $group_mix {
    set masters [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    if {[llength $masters] != $count || [llength [lsearch -all -exact -not $masters $master]] > 0} {
      lappend incomplete "$group $kind: [llength $masters] of $count"
    }
  }
}
result [expr {[llength $incomplete] == 0}] "spare groups" \
  "[dict size $groups] groups, [join [lmap {region count} $regions {format "%s %d" $region $count}] {, }][expr {[llength $incomplete] ? "; incomplete: [join [lrange $incomplete 0 4] {; }]" : ""}]"
foreach region {grid lane east} {
  result [dict exists $regions $region] "region $region" \
    "[expr {[dict exists $regions $region] ? [dict get $regions $region] : 0}] groups"
}

# Free spares have every input on their group's tie cell, and used ones on
# driven nets. An open input fails either way.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set open_inputs {}
set foreign_ties {}
set used 0
dict for {group members} $groups {
  foreach inst $members {
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {[string match *_tie [$inst getName]]} {
      continue
    }
    set free [expr {$output_net eq "NULL"}]
    if {!$free} {
      incr used
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      set source [expr {$net eq "NULL" ? "" : [driver $net]}]
      if {$source eq "" && !($net ne "NULL" && [$mterm getName] eq "CLK" && [llength [$net getBTerms]] > 0)} {
        lappend open_inputs "[$inst getName]/[$mterm getName]"
      } elseif {$free && [$mterm getName] ne "CLK" && [$source getName] ne "spare_${group}_tie"} {
        lappend foreign_ties "[$inst getName]/[$mterm getName]"
      }
    }
  }
}
result [expr {[llength $open_inputs] == 0}] "spare inputs" \
  "[llength $open_inputs] open[expr {[llength $open_inputs] ? ": [join [lrange $open_inputs 0 4] {, }]" : ""}]"
result [expr {[llength $foreign_ties] == 0}] "free spares tied" \
  "[llength $foreign_ties] inputs of free spares off their group's tie cell[expr {[llength $foreign_ties] ? ": [join [lrange $foreign_ties 0 4] {, }]" : ""}]"

# The spare flops stay out of the scan chains and hang on the ungated clk
# tree, so that a metal fix can use one in any unit without a change to the
# tree. Each clock pin is traced back to its port through the tree's buffers
# and inverters, and a clock gate or any other cell on the way fails it.
proc clock_trace {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $gates]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gates]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list "" [concat $gates [$driver getName]]]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gates]
}

set spare_flops 0
set scanned {}
set gated {}
dict for {group members} $groups {
  foreach inst $members {
    if {![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    incr spare_flops
    if {[$inst findITerm SI] ne "NULL"} {
      lappend scanned [$inst getName]
    }
    set clock [[$inst findITerm CLK] getNet]
    lassign [clock_trace $clock] port gates
    if {$port ne "clk" || [llength $gates] > 0} {
      lappend gated "[$inst getName] from [expr {$port eq "" ? "no port" : $port}][expr {[llength $gates] ? " behind [lindex $gates 0]" : ""}]"
    }
  }
}
result [expr {$spare_flops == [dict size $groups] && [llength $scanned] == 0}] "spare flops" \
  "$spare_flops plain flops in [dict size $groups] groups, [llength $scanned] scan flops"
result [expr {$spare_flops > 0 && [llength $gated] == 0}] "spare flop clocks" \
  "[expr {$spare_flops - [llength $gated]}] on the ungated clk tree, [llength $gated] elsewhere[expr {[llength $gated] ? ": [join [lrange $gated 0 2] {; }]" : ""}]"

# three lane groups beside each update adder's result registers
set adders {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*/u_update_[iq])/result\[\d+\]} [plain_name $inst] -> adder]} {
    set box [$inst getBBox]
    dict lappend adders $adder [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set thin {}
dict for {adder points} $adders {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set near 0
  dict for {group members} $groups {
    if {![string match lane_* $group]} {
      continue
    }
    set box [[lindex $members 0] getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $lane_reach_um * $dbu} {
      incr near
    }
  }
  if {$near < $lane_groups_per_adder} {
    lappend thin "$adder: $near"
  }
}
result [expr {[dict size $adders] > 0 && [llength $thin] == 0}] "spares at the update adders" \
  "[dict size $adders] adders with $lane_groups_per_adder lane groups or more within $lane_reach_um um[expr {[llength $thin] ? "; short: [join $thin {; }]" : ""}]"

set spares [tcl::mathop::+ {*}[dict values $kinds]]
set share [expr {100.0 * $spares / $cells}]
result [expr {$share >= [lindex $share_range 0] && $share <= [lindex $share_range 1]}] "spare share" \
  [format "%d spare cells with ties of %d cells, %.2f%%, %d in use" $spares $cells $share $used]
foreach master [lsort [dict keys $kinds]] {
  puts [format "  %-22s %5d" $master [dict get $kinds $master]]
}

if {$failures > 0} {
  puts "SPARES FAIL: $failures items"
  exit 1
}
puts "SPARES PASS"
