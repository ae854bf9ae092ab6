#!/usr/bin/env tclsh
# usage: outline.tcl NETLIST TOP UTILIZATION MARGINS [CELL_AREA] -- LEF...
# MARGINS is "bottom top left right" in um. CELL_AREA, where given, stands in
# for the standard-cell area of the netlist.

source [file join [file dirname [info script]] netlist_area.tcl]

set split [lsearch -exact $argv --]
lassign [lrange $argv 0 [expr {$split - 1}]] netlist top utilization margins cell_area
set lefs [lrange $argv [expr {$split + 1}] end]
lassign $margins bottom top_margin left right

lassign [lef_sizes $lefs] sizes site
lassign $site site_name site_width row_height
set area [netlist_area $netlist $top $sizes]
if {[llength [dict get $area unknown]] > 0} {
  puts "no LEF size for [join [dict get $area unknown] {, }]"
  exit 1
}
set cells [dict get $area cells]
set macros [dict get $area macros]

puts [format "netlist %s: %d cells of %.1f um2, %d macros of %.1f um2" \
  $netlist [dict get $area instances] $cells [dict get $area macro_count] $macros]
if {$cell_area ne ""} {
  puts [format "cell area taken as %.1f um2 in place of the netlist's" $cell_area]
  set cells $cell_area
}

# core from the starting utilization at 3:2
set start [expr {$cells + $macros}]
set core_area [expr {$start / ($utilization / 100.0)}]
set width [expr {sqrt($core_area * 1.5)}]
set height [expr {$width / 1.5}]
puts [format "cells and macros %.1f um2 at %s%% give a core of %.1f um2" $start $utilization $core_area]
puts [format "at 3:2 that is %.3f x %.3f um" $width $height]

# The die adds the margins to that core. The rows then fill the core from its
# lower left corner in whole sites and rows.
set die_width [expr {round(($width + $left + $right) * 1000) / 1000.0}]
set die_height [expr {round(($height + $bottom + $top_margin) * 1000) / 1000.0}]
set sites [expr {int(($width + 1e-6) / $site_width)}]
set rows [expr {int(($height + 1e-6) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "die with margins of %s (bottom, top, left, right): %.3f x %.3f um" \
  [join $margins {, }] $die_width $die_height]
puts [format "core on the %s grid (%s x %s um): %d sites x %d rows, %.3f x %.3f um, %.1f um2" \
  $site_name $site_width $row_height $sites $rows $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "starting utilization of that core %.2f%%" [expr {100.0 * $start / ($core_width * $core_height)}]]
puts ""
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
