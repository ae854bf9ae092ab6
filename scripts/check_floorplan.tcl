source [file join [file dirname [info script]] check_common.tcl]

# A test case can change the design here, to show that the check fails.
if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
  source $::env(FLOORPLAN_EDIT)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# starting utilization, from the synthesized netlist
source [file join [file dirname [info script]] netlist_area.tcl]
set netlist_sizes [lindex [lef_sizes $::env(LEFS)] 0]
set netlist_totals [netlist_area $::env(NETLIST) plumbline $netlist_sizes]
set start_area [expr {[dict get $netlist_totals cells] + [dict get $netlist_totals macros]}]
set instances [expr {[dict get $netlist_totals instances] + [dict get $netlist_totals macro_count]}]
set target [dict get $settings START_UTILIZATION]
set utilization [expr {100.0 * $start_area / $core_area}]
set start [format "%.2f%% of the core at the start (%d instances, %.0f um2)" $utilization $instances $start_area]

# A drop-in keeps the outline of the block it replaces, so its starting
# utilization is reported against the figure that sized that outline.
set drop_in [expr {[dict exists $settings DROP_IN_OUTLINE] ? [dict get $settings DROP_IN_OUTLINE] : 0}]
if {$drop_in ni {0 1}} {
  result 0 utilization "DROP_IN_OUTLINE is '$drop_in', not 0 or 1"
} elseif {$drop_in} {
  puts [format "INFO utilization: %s, %+.2f points over the %s%% that sized the outline, not held (DROP_IN_OUTLINE)" \
    $start [expr {$utilization - $target}] $target]
} else {
  result [expr {abs($utilization - $target) <= 1.0}] utilization "$start, target $target +- 1"
}

# outline, as frozen in the flow settings and at 3:2
foreach {name box} [list die $die core $core] {
  set setting [dict get $settings [string toupper $name]_AREA]
  set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
  set offsets [lmap value $setting actual $placed {expr {abs($value - $actual)}}]
  result [expr {[tcl::mathfunc::max {*}$offsets] < 0.001}] "$name outline" \
    "([join [lmap value $placed {format %.3f $value}] {, }]) um against [string toupper $name]_AREA $setting"
  set aspect [expr {double([$box dx]) / [$box dy]}]
  result [expr {abs($aspect - 1.5) <= 0.015}] "aspect $name" \
    [format "%.2f x %.2f um, %.4f against 3:2" [um [$box dx]] [um [$box dy]] $aspect]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [plain_name $inst]
  }
}
result [expr {[llength $outside] == 0}] "macros in core" \
  "[llength $macros] macros, [llength $outside] outside [lrange $outside 0 2]"

# side of a macro that holds its signal pins
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $middle ? "east" : "west"}]
}

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set north_edge [um [$core yMax]]
set south_edge [um [$core yMin]]
set east_edge [um [$core xMax]]
proc flush {value edge} {
  return [expr {abs($value - $edge) < $::row_height}]
}

# covariance banks
set banks {0 {} 1 {}}
foreach inst $macros {
  if {[string match [dict get $settings COVARIANCE_MACROS] [$inst getName]] &&
      [regexp {g_macro\[([0-9]+)\].*u_bank([01])} [plain_name $inst] -> index bank]} {
    dict lappend banks $bank [list $index $inst]
  }
}
set channel [dict get $settings BANK_CHANNEL]
set min_gap 4.0
foreach bank {0 1} side {north south} {
  set entries [lsort -integer -index 0 [dict get $banks $bank]]
  set insts [lmap entry $entries {lindex $entry 1}]
  set problems {}
  set previous ""
  foreach inst $insts {
    set box [$inst getBBox]
    set edge [expr {$side eq "north" ? [um [$box yMax]] : [um [$box yMin]]}]
    if {![flush $edge [expr {$side eq "north" ? $north_edge : $south_edge}]]} {
      lappend problems "[plain_name $inst] not on the $side edge"
    }
    if {$previous ne "" && [[$previous getBBox] xMax] > [$box xMin]} {
      lappend problems "[plain_name $inst] not east of the lane before it"
    }
    set previous $inst
  }
  result [expr {[llength $insts] == 8 && [llength $problems] == 0}] "bank $bank position" \
    "[llength $insts] macros along the $side edge in lane order [lrange $problems 0 1]"

  set problems {}
  for {set pair 0} {2 * $pair + 1 < [llength $insts]} {incr pair} {
    set left [lindex $insts [expr {2 * $pair}]]
    set right [lindex $insts [expr {2 * $pair + 1}]]
    set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
      lappend problems "pair $pair pins [pin_side $left]/[pin_side $right]"
    }
    if {abs($width - $channel) > 1.0} {
      lappend problems [format "pair %d channel %.2f um" $pair $width]
    }
  }
  result [expr {[llength $problems] == 0}] "bank $bank orientation" \
    "pin edges of each pair face a channel of $channel um [lrange $problems 0 1]"

  # Lane logic and the buses of neighbouring lanes pass between the pairs.
  # Rows stop 2 um short of each macro, so a gap under 4 um holds no cells.
  set gaps {}
  for {set pair 1} {2 * $pair + 1 < [llength $insts]} {incr pair} {
    set left [lindex $insts [expr {2 * $pair - 1}]]
    set right [lindex $insts [expr {2 * $pair}]]
    lappend gaps [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  }
  if {[dict exists $settings PAIR_GAPS]} {
    # gaps set by the configuration: only the centre gap holds cells
    set planned [dict get $settings PAIR_GAPS]
    set passed [expr {[llength $gaps] == [llength $planned]}]
    foreach gap $gaps setting $planned {
      if {$gap eq "" || $setting eq "" || abs($gap - $setting) > 0.005} {
        set passed 0
      }
    }
    set centre [lindex $gaps [expr {[llength $gaps] / 2}]]
    result [expr {$passed && $centre >= $min_gap}] "bank $bank gaps" \
      [format "gaps between pairs %s um against PAIR_GAPS %s, centre gap at least %.1f" \
        [join [lmap gap $gaps {format %.2f $gap}] {, }] $planned $min_gap]
  } else {
    set least [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0}]
    set most [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
    result [expr {[llength $gaps] == 3 && $least >= $min_gap && $most - $least < 0.1}] "bank $bank gaps" \
      [format "gaps between pairs %s um, at least %.1f and equal" [join [lmap gap $gaps {format %.2f $gap}] {, }] $min_gap]
  }
}

# output buffer and coupling memory at the east end
set buffer {}
set coupling {}
foreach inst $macros {
  if {[string match [dict get $settings OUTPUT_BUFFER_MACRO] [$inst getName]]} {
    lappend buffer $inst
  }
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend coupling $inst
  }
}
foreach inst [list [lindex $buffer 0] [lindex $coupling 0]] side {south north} label {"output buffer" "coupling memory"} {
  if {$inst eq ""} {
    result 0 $label "not found"
    continue
  }
  set box [$inst getBBox]
  set edge [expr {$side eq "north" ? [um [$box yMax]] : [um [$box yMin]]}]
  set passed [expr {[flush $edge [expr {$side eq "north" ? $north_edge : $south_edge}]] &&
                    [flush [um [$box xMax]] $east_edge] && [pin_side $inst] eq "west"}]
  result $passed $label [format "at the %s-east corner, pins facing west (%.2f, %.2f)" \
    $side [um [$box xMin]] [um [$box yMin]]]
}

# soft blockages in the pin channels of the pairs
proc soft_cover {x0 y0 x1 y1} {
  set covered 0.0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + double($dx) * $dy}]
      }
    }
  }
  return $covered
}

set uncovered {}
set channels 0
foreach bank {0 1} {
  set insts [lmap entry [lsort -integer -index 0 [dict get $banks $bank]] {lindex $entry 1}]
  for {set pair 0} {2 * $pair + 1 < [llength $insts]} {incr pair} {
    set left [[lindex $insts [expr {2 * $pair}]] getBBox]
    set right [[lindex $insts [expr {2 * $pair + 1}]] getBBox]
    set x0 [$left xMax]
    set x1 [$right xMin]
    set y0 [$left yMin]
    set y1 [$left yMax]
    incr channels
    if {$x1 <= $x0 || [soft_cover $x0 $y0 $x1 $y1] < 0.95 * ($x1 - $x0) * double($y1 - $y0)} {
      lappend uncovered "bank $bank pair $pair"
    }
  }
}
result [expr {$channels == 8 && [llength $uncovered] == 0}] "channel blockages" \
  "$channels pin channels, [llength $uncovered] without a soft blockage [lrange $uncovered 0 2]"

# pins
set bank1 [lmap entry [lsort -integer -index 0 [dict get $banks 1]] {lindex $entry 1}]
set gap_x0 [um [[[lindex $bank1 3] getBBox] xMax]]
set gap_x1 [um [[[lindex $bank1 4] getBBox] xMin]]
set west_end [um [[[lindex $bank1 1] getBBox] xMax]]
# with the gaps set, the south pins keep to the west column, west of bank 1
if {[dict exists $settings PAIR_GAPS]} {
  set west_end [um [[[lindex $bank1 0] getBBox] xMin]]
}
set wrong {}
set counted 0
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    chan_* - sched_* {set edge west}
    wgt_* {set edge east}
    clk {set edge middle}
    default {set edge south}
  }
  incr counted
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        west {set passed [expr {[$box xMin] == [$die xMin]}]}
        east {set passed [expr {[$box xMax] == [$die xMax]}]}
        south {set passed [expr {[$box yMin] == [$die yMin] && $x < $west_end}]}
        middle {set passed [expr {[$box yMin] == [$die yMin] && $x > $gap_x0 && $x < $gap_x1}]}
      }
      if {!$passed} {
        lappend wrong [format "%s (%.1f, %.1f)" $name $x $y]
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] "pin edges" \
  "$counted signal pins, [llength $wrong] off their edge [lrange $wrong 0 2]"

# Port registers of the south pins: the flops that a pin reaches through
# buffers and inverters only. With the gaps set they must lie in the west
# column beside the pins. The scan and test pins have no port register.
proc port_registers {bterm} {
  set found {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

if {[dict exists $settings PAIR_GAPS]} {
  set column_end [[[lindex $bank1 0] getBBox] xMin]
  set registers 0
  set without {}
  set away {}
  set farthest 0.0
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match {chan_*} $name] || [string match {sched_*} $name] ||
        [string match {wgt_*} $name] || $name eq "clk"} {
      continue
    }
    if {[string match {scan_*} $name] || $name eq "test_mode"} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set found [port_registers $bterm]
    if {[llength $found] == 0} {
      lappend without $name
      continue
    }
    foreach inst $found {
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      incr registers
      lassign [$inst getLocation] x y
      set distance [um [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]]
      set farthest [expr {max($farthest, $distance)}]
      if {[[$inst getBBox] xMax] > $column_end} {
        lappend away [format "%s (%.1f, %.1f)" [plain_name $inst] [um $x] [um $y]]
      }
    }
  }
  result [expr {$registers > 0 && [llength $away] == 0}] "port registers" \
    [format "%d port registers of the south pins, %d outside the west column %s, farthest %.1f um from its pin;\
      %d pins reach no register through buffers %s" $registers [llength $away] [lrange $away 0 2] $farthest \
      [llength $without] [lrange $without 0 4]]
}

# routing layers
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
set allowed {M2 M3 M4 M5 M6 M7}
set stray {}
foreach layer [dict keys $layers] {
  if {$layer ni $allowed} {
    lappend stray $layer
  }
}
result [expr {$lowest eq "M2" && $highest eq "M7" && [llength $stray] == 0}] "routing layers" \
  "signals on $lowest to $highest, pins on [lsort [dict keys $layers]]"

# Density of the lane band, the rows between the banks over the lane span,
# against that of all rows.
set band_x0 [[[lindex $bank1 0] getBBox] xMin]
set band_x1 [[[lindex $bank1 end] getBBox] xMax]
set band_y0 [[[lindex $bank1 0] getBBox] yMax]
set band_y1 [[[lindex [lmap entry [dict get $banks 0] {lindex $entry 1}] 0] getBBox] yMin]
proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
  set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set row_area 0.0
set band_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  set band_rows [expr {$band_rows + [overlap $box $band_x0 $band_y0 $band_x1 $band_y1]}]
}
set cell_area 0.0
set band_cells 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  set band_cells [expr {$band_cells + [overlap $box $band_x0 $band_y0 $band_x1 $band_y1]}]
}
set average [expr {100.0 * $cell_area / $row_area}]
set band [expr {100.0 * $band_cells / $band_rows}]
result [expr {$band - $average <= 10.0}] "lane band density" \
  [format "%.1f%% in the lane band (%.1f x %.1f um) against %.1f%% over all rows" \
    $band [um [expr {$band_x1 - $band_x0}]] [um [expr {$band_y1 - $band_y0}]] $average]

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
