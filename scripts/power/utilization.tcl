suppress_message ORD 2011
set report [open $::env(REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  say "FAIL no core area in $::env(DEF)"
  exit 1
}

# area by kind of master
set kinds {BLOCK macros CORE_WELLTAP taps CORE_SPACER "fill and decap"}
set area [dict create cells 0.0 taps 0.0 macros 0.0 "fill and decap" 0.0]
set count [dict create cells 0 taps 0 macros 0 "fill and decap" 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cells
  if {[dict exists $kinds [$master getType]]} {
    set kind [dict get $kinds [$master getType]]
  }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $kind
}
foreach kind {cells taps macros} {
  if {[dict get $count $kind] == 0} {
    say "FAIL no $kind in $::env(DEF)"
    exit 1
  }
}

say [format "core %.3f x %.3f um, %.2f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
say [format "%-16s %8s %12s %8s" kind count "area um2" "of core"]
foreach kind {cells taps macros "fill and decap"} {
  say [format "%-16s %8d %12.2f %7.2f%%" $kind [dict get $count $kind] [dict get $area $kind] \
    [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
say [format "utilization %.2f%% of the core (cells, taps and macros), %.2f%% with fill and decap" \
  [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used + [dict get $area "fill and decap"]) / $core_area}]]
