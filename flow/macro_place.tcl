set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# covariance banks, by bank and lane
set banks {0 {} 1 {}}
foreach inst [find_macros fakeram_256x64 $::env(COVARIANCE_MACROS)] {
  if {![regexp {g_macro\[([0-9]+)\].*u_bank([01])} [plain_name $inst] -> index bank]} {
    utl::error FLW 901 "cannot read bank and lane from [plain_name $inst]"
  }
  dict lappend banks $bank [list $index $inst]
}
foreach bank {0 1} {
  dict set banks $bank [lmap entry [lsort -integer -index 0 [dict get $banks $bank]] {lindex $entry 1}]
}

set buffer [find_macros fakeram_256x64 $::env(OUTPUT_BUFFER_MACRO)]
set coupling [find_macros fakeram7_256x32 *]
if {[llength $buffer] != 1 || [llength $coupling] != 1} {
  utl::error FLW 902 "expected one output buffer and one coupling memory"
}

# pair geometry
set master [[lindex [dict get $banks 0] 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pairs [expr {[llength [dict get $banks 0]] / 2}]
set pair_width [expr {2 * $macro_width + $::env(BANK_CHANNEL)}]
set east_width [expr {[[[lindex $buffer 0] getMaster] getWidth] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
if {[info exists ::env(PAIR_GAPS)] && [llength $::env(PAIR_GAPS)] > 0} {
  # The configuration sets the gap between each two neighbouring pairs, west
  # to east; all width that the west column, the pairs and these gaps leave
  # lies east of the last pair, before the output buffer.
  set gaps $::env(PAIR_GAPS)
  if {[llength $gaps] != $pairs - 1} {
    utl::error FLW 905 "PAIR_GAPS gives [llength $gaps] gaps for $pairs macro pairs"
  }
  set pair_x {}
  set x [expr {$core_x0 + $::env(WEST_COLUMN)}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend pair_x $x
    if {$pair < $pairs - 1} {
      set x [expr {$x + $pair_width + [lindex $gaps $pair]}]
    }
  }
  set east_end [expr {$core_x1 - $east_width - ([lindex $pair_x end] + $pair_width)}]
  if {$east_end < 2.0} {
    utl::error FLW 906 "core too narrow for the gaps $gaps, east end $east_end um"
  }
  utl::info FLW 907 "macro pairs [format %.2f $pair_width] um wide, gaps $gaps um,\
    [format %.2f $east_end] um east of the last pair"
} else {
  # Release 2.1's rule: the width left after the west column, the pairs and
  # the east macros is divided evenly among the pairs.
  set gap [expr {($core_width - $::env(WEST_COLUMN) - $pairs * $pair_width - $east_width) / $pairs}]
  if {$gap < 2.0} {
    utl::error FLW 903 "core too narrow for $pairs macro pairs, gap $gap um"
  }
  utl::info FLW 904 "macro pairs [format %.2f $pair_width] um wide, [format %.2f $gap] um apart"
  set pair_x {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend pair_x [expr {$core_x0 + $::env(WEST_COLUMN) + $pair * ($pair_width + $gap)}]
  }
}

# Bank 0 is flipped about x so that both banks bring their clock pins to the
# lane band. The left macro of a pair is mirrored so that its pins face the
# shared channel.
set orient {0 {R180 MX} 1 {MY R0}}
set row_y [dict create 0 [expr {$core_y1 - $macro_height}] 1 $core_y0]
foreach bank {0 1} {
  set macros [dict get $banks $bank]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [lindex $pair_x $pair]
    foreach side {0 1} {
      set inst [lindex $macros [expr {2 * $pair + $side}]]
      set side_x [expr {$x + $side * ($macro_width + $::env(BANK_CHANNEL))}]
      place_macro -macro_name [$inst getName] -location [list $side_x [dict get $row_y $bank]] \
        -orientation [lindex [dict get $orient $bank] $side]
    }
  }
}

# output buffer and coupling memory close the rows at the east end
set buffer [lindex $buffer 0]
set coupling [lindex $coupling 0]
set coupling_width [expr {[[$coupling getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$buffer getName] -location [list [expr {$core_x1 - $east_width}] $core_y0] \
  -orientation R0
place_macro -macro_name [$coupling getName] \
  -location [list [expr {$core_x1 - $coupling_width}] [dict get $row_y 0]] -orientation MX

# The placer puts the pins on M4 tracks, which can push a macro out of the
# core by part of a track. Such a macro steps back by whole tracks.
set step [[[ord::get_db_tech] findLayer M4] getPitch]
foreach inst [concat [dict get $banks 0] [dict get $banks 1] $buffer $coupling] {
  $inst setPlacementStatus PLACED
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - $step}]
  }
  while {[[$inst getBBox] yMin] < [$core yMin]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $step}]
  }
  $inst setPlacementStatus LOCKED
}

# Soft blockages keep the pin channels of the pairs free for the memory
# buses. The gaps between pairs hold lane logic like the rows around them.
foreach bank {0 1} {
  set macros [dict get $banks $bank]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set left [[lindex $macros [expr {2 * $pair}]] getBBox]
    set right [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set region [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    create_blockage -soft -region [lmap value $region {expr {$value / double($dbu)}}]
  }
}
