# Lane l reads macro l of each bank through the pin channel that it shares
# with its neighbour in the pair, so wire length alone does not tell the two
# lanes of a pair apart, and the placer stacks them or lets them drift to
# the ends. A region over each lane's column, between the banks, holds the
# lanes in the first global placement. The placer treats any region as a
# fence, so post_global_place.tcl removes the regions again and places the
# other units a second time around the lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {0 {} 1 {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(COVARIANCE_MACROS) [$inst getName]] &&
      [regexp {g_macro\[([0-9]+)\].*u_bank([01])} [string map {\\ ""} [$inst getName]] -> index bank]} {
    dict lappend banks $bank [list $index $inst]
  }
}
foreach bank {0 1} {
  dict set banks $bank [lmap entry [lsort -integer -index 0 [dict get $banks $bank]] {lindex $entry 1}]
}
set north [dict get $banks 0]
set lanes [llength $north]
set band_y0 [[[lindex [dict get $banks 1] 0] getBBox] yMax]
set band_y1 [[[lindex $north 0] getBBox] yMin]

# column of each lane: its macro, out to the middle of its pair's channel on
# one side and half a gap between pairs on the other
set half_gap [expr {round([lindex $::env(PAIR_GAPS) 0] / 2.0 * $dbu)}]
set regions {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set box [[lindex $north $lane] getBBox]
  if {$lane % 2 == 0} {
    set partner [[lindex $north [expr {$lane + 1}]] getBBox]
    set x0 [expr {[$box xMin] - $half_gap}]
    set x1 [expr {([$box xMax] + [$partner xMin]) / 2}]
  } else {
    set partner [[lindex $north [expr {$lane - 1}]] getBBox]
    set x0 [expr {([$partner xMax] + [$box xMin]) / 2}]
    set x1 [expr {[$box xMax] + $half_gap}]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region $x0 $band_y0 $x1 $band_y1
  $region setRegionType INCLUSIVE
  lappend regions $region
}

set members [lrepeat $lanes 0]
foreach inst [$block getInsts] {
  if {[regexp {g_lane\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> lane]} {
    [lindex $regions $lane] addInst $inst
    lset members $lane [expr {[lindex $members $lane] + 1}]
  }
}
utl::info FLW 941 "lane regions: [join $members {, }] cells"
