#!/usr/bin/env tclsh
# usage: count_cells.tcl NETLIST TOP

lassign $argv netlist top

# instances of each module
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
        set instances($module) {}
        continue
    }
    if {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type name]} {
        lappend instances($module) $type [string trimleft $name \\]
    }
}
close $file

# variants such as mac_lane__c695a3df or row_acc$1 belong to their unit
proc unit_of {module} {
    regsub {(__[0-9a-f]+|\$[0-9]+)$} $module {} unit
    return $unit
}

proc kind_of {cell} {
    switch -glob -- $cell {
        fakeram*    { return macro }
        DFF* - SDF* { return register }
        ICG*        { return gate }
        default     { return logic }
    }
}

# walk the tree: own cells by unit, and totals of each instance
proc walk {module path depth} {
    global instances own copies vt tree
    set unit [unit_of $module]
    incr copies($unit)
    set index [llength $tree]
    lappend tree {}
    set total 0
    foreach {type name} $instances($module) {
        if {[info exists instances($type)]} {
            incr total [walk $type $path/$name [expr {$depth + 1}]]
            continue
        }
        incr total
        dict incr own($unit) [kind_of $type]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> flavour]} {
            incr vt($flavour)
        }
    }
    lset tree $index [list $depth $path $unit $total]
    return $total
}

array set vt {L 0 SL 0 R 0}
set tree {}
set grand [walk $top $top 0]

puts "cells by unit (each unit's own cells; kept sub-units are listed apart)"
puts ""
puts [format "%-14s %7s %9s %9s %9s %7s %7s" unit copies cells logic registers gates macros]
set rows {}
foreach unit [array names own] {
    set counts $own($unit)
    set cells 0
    foreach kind {logic register gate macro} {
        if {![dict exists $counts $kind]} {
            dict set counts $kind 0
        }
        incr cells [dict get $counts $kind]
    }
    lappend rows [list $unit $copies($unit) $cells [dict get $counts logic] [dict get $counts register] [dict get $counts gate] [dict get $counts macro]]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts [format "%-14s %7d %9d %9d %9d %7d %7d" {*}$row]
}
puts [format "%-14s %7s %9d" total "" $grand]

puts ""
puts "cells by instance, sub-units included"
puts ""
foreach entry $tree {
    lassign $entry depth path unit total
    if {$depth <= 2} {
        puts [format "%-50s %9d" "[string repeat {  } $depth][file tail $path] ($unit)" $total]
    }
}

set standard [expr {$vt(L) + $vt(SL) + $vt(R)}]
puts ""
puts "threshold voltage mix of the standard cells"
puts ""
foreach {flavour label} {L LVT SL SLVT R RVT} {
    puts [format "%-6s %9d %6.1f%%" $label $vt($flavour) [expr {100.0 * $vt($flavour) / max($standard, 1)}]]
}
