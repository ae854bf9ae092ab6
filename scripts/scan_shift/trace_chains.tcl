#!/usr/bin/env tclsh
# usage: trace_chains.tcl NETLIST OUT_DIR

lassign $argv netlist out_dir

proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# instances and their pins
set file [open $netlist]
set text [read $file]
close $file

set aliases [dict create]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        dict set aliases [net_name $left] [net_name $right]
        continue
    }
    if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> type name body]} {
        continue
    }
    if {[string match fakeram* $type] || [string match module* $type]} {
        continue
    }
    set name [net_name $name]
    set cell($name) $type
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
        set net [net_name $net]
        dict set pins($name) $pin $net
        if {$pin in {Y QN GCLK}} {
            set driver($net) [list $name $pin]
        }
    }
}

proc kind {type} {
    switch -glob -- $type {
        BUF* - HB* { return buffer }
        INV* - CKINV* { return inverter }
        SDFH* { return flop }
        ICG* { return gate }
        default { return other }
    }
}

# Walk back from a net through buffers and inverters. Returns the flop or
# port found and the number of inverters passed.
proc walk_back {net} {
    global driver cell pins
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![info exists driver($net)]} {
            return [list port $net $inversions]
        }
        lassign $driver($net) inst pin
        switch [kind $cell($inst)] {
            buffer {
                set net [dict get $pins($inst) A]
            }
            inverter {
                set net [dict get $pins($inst) A]
                incr inversions
            }
            flop {
                return [list flop $inst $inversions]
            }
            default {
                return [list cell "$inst ($cell($inst))" $inversions]
            }
        }
    }
    return [list loop $net $inversions]
}

# the clock port of a flop, through the tree and the clock gates
proc clock_port {inst} {
    global driver cell pins
    set net [dict get $pins($inst) CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![info exists driver($net)]} {
            return $net
        }
        set source [lindex $driver($net) 0]
        switch [kind $cell($source)] {
            buffer - inverter {
                set net [dict get $pins($source) A]
            }
            gate {
                set net [dict get $pins($source) CLK]
            }
            default {
                return "$source ($cell($source))"
            }
        }
    }
    return $net
}

set problems {}
set flops {}
foreach inst [array names cell] {
    if {[kind $cell($inst)] eq "flop"} {
        lappend flops $inst
    }
}

# each chain from its scan_out gate back to its scan_in port
set chained 0
set report [open $out_dir/chains.txt w]
set lengths [open $out_dir/lengths.mem w]
set inverts [open $out_dir/inverts.mem w]
puts $report [format "%-6s %-8s %7s %10s %s" chain clock flops inverters "input -> last flop"]
for {set chain 0} {$chain < 16} {incr chain} {
    set out_net "scan_out\[$chain\]"
    if {[dict exists $aliases $out_net]} {
        set out_net [dict get $aliases $out_net]
    }
    set length 0
    set inversions 0
    set clocks {}
    if {![info exists driver($out_net)]} {
        lappend problems "scan_out\[$chain\] has no driver"
        puts $lengths [format %x 0]
        puts $inverts 0
        continue
    }

    # output gate with test_mode, behind any port buffers
    set gate [lindex $driver($out_net) 0]
    while {[kind $cell($gate)] eq "buffer" && [info exists driver([dict get $pins($gate) A])]} {
        set gate [lindex $driver([dict get $pins($gate) A]) 0]
    }
    set data_net ""
    set gated 0
    foreach pin {A B} {
        set net [dict get $pins($gate) $pin]
        lassign [walk_back $net] what where passed
        if {$what eq "port" && $where eq "test_mode" && $passed % 2 == 0} {
            incr gated
            continue
        }
        set data_net $net
    }
    if {![string match AND2* $cell($gate)] || $gated != 1} {
        lappend problems "scan_out\[$chain\] is driven by $gate ($cell($gate)), not an AND with test_mode"
    }

    set last ""
    lassign [walk_back $data_net] what where passed
    incr inversions $passed
    while {$what eq "flop"} {
        if {[info exists on_chain($where)]} {
            lappend problems "$where is on chains $on_chain($where) and $chain"
            break
        }
        set on_chain($where) $chain
        incr length
        incr inversions
        dict incr clocks [clock_port $where]
        set last $where
        lassign [walk_back [dict get $pins($where) SI]] what where passed
        incr inversions $passed
    }
    if {$what ne "port" || $where ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain starts at $what $where, not at scan_in\[$chain\]"
    }
    if {[dict size $clocks] != 1} {
        lappend problems "chain $chain has clocks [dict keys $clocks]"
    }
    incr chained $length
    puts $report [format "%-6d %-8s %7d %10d %s" $chain [join [dict keys $clocks] ,] $length \
        [expr {$inversions - $length}] "$where -> $last"]
    puts $lengths [format %x $length]
    puts $inverts [expr {$inversions % 2}]
}

# every scan flop belongs to a chain
set loose 0
foreach inst $flops {
    if {![info exists on_chain($inst)]} {
        incr loose
        if {$loose <= 5} {
            lappend problems "scan flop $inst is on no chain"
        }
    }
}
puts $report "scan flops: [llength $flops], on chains: $chained, on no chain: $loose"
close $report
close $lengths
close $inverts

foreach problem $problems {
    puts "ERROR: $problem"
}
exit [expr {[llength $problems] > 0}]
