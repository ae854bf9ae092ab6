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
# the netlist, or a layout with its physical-only cells
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set design $::env(DEF)
  read_def $design
} else {
  set design $::env(NETLIST)
  read_verilog $design
  link_design plumbline
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SLVT_MAX_PCT)

# macros, taps, fill and decap apart
set flavours {L LVT R RVT SL SLVT}
foreach {suffix name} $flavours {
  set count($name) 0
  set area($name) 0.0
}
set kinds {BLOCK macros CORE_SPACER "fill and decap cells" CORE_WELLTAP "tap cells"}
set left_out [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set cell [$master getName]
  if {[dict exists $kinds $type]} {
    dict incr left_out [dict get $kinds $type]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> suffix]} {
    lappend unknown $cell
    continue
  }
  set name [dict get $flavours $suffix]
  incr count($name)
  set area($name) [expr {$area($name) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown] > 0} {
  say "FAIL [llength $unknown] cells have no threshold flavour: [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}

set cells 0
set total_area 0.0
foreach {suffix name} $flavours {
  incr cells $count($name)
  set total_area [expr {$total_area + $area($name)}]
}
if {$cells == 0 || $total_area <= 0.0} {
  say "FAIL no standard cells in $design"
  exit 1
}

say [format "%-6s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach {suffix name} $flavours {
  say [format "%-6s %8d %7.2f%% %12.2f %7.2f%%" $name $count($name) [expr {100.0 * $count($name) / $cells}] \
    $area($name) [expr {100.0 * $area($name) / $total_area}]]
}
say [format "%-6s %8d %8s %12.2f" total $cells "" $total_area]
foreach kind [dict values $kinds] {
  if {![dict exists $left_out $kind]} {
    dict set left_out $kind 0
  }
}
say "left out: [join [lmap {kind number} $left_out {format "%d %s" $number $kind}] {, }]"

set share [expr {100.0 * $count(SLVT) / $cells}]
set area_share [expr {100.0 * $area(SLVT) / $total_area}]
if {$share <= $limit} {
  say [format "PASS SLVT share %.2f%% of cells (limit %s%%), %.2f%% of cell area" $share $limit $area_share]
} else {
  say [format "FAIL SLVT share %.2f%% of cells (limit %s%%), %.2f%% of cell area" $share $limit $area_share]
  exit 1
}
