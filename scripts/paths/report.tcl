lassign $argv report_file count
set sections [lrange $argv 2 end]

proc fail {message} {
  global report_file
  file delete $report_file.part
  puts "PATHS FAIL: $message"
  exit 1
}

proc table {out header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    puts $out "  [string trimright [join $cells {  }]]"
  }
}

# A table that cannot be read leaves no report behind.
set out [open $report_file.part w]
puts $out "Worst timing paths of $::env(PATHS_NETLIST)"
puts $out "parasitics: $::env(PATHS_SETUP_SPEF) for setup, $::env(PATHS_HOLD_SPEF) for hold"
puts $out "slack in ps, every figure with the constraints' uncertainty and derates"

foreach {title file} $sections {
  if {![file readable $file]} {
    fail "no path table $file"
  }
  set source [open $file]
  set lines [split [string trimright [read $source] \n] \n]
  close $source

  # every line must parse, and the table must be complete
  if {[lindex $lines end] ne "end"} {
    fail "$file ends early"
  }
  set paths {}
  set memory_paths {}
  set worst {}
  set number 0
  foreach line [lrange $lines 0 end-1] {
    incr number
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind in {path memory} && [llength $fields] == 8 && [string is double -strict [lindex $fields 1]]} {
      if {$kind eq "path"} {
        lappend paths [lrange $fields 1 end]
      } else {
        lappend memory_paths [lrange $fields 1 end]
      }
    } elseif {$kind eq "worst" && [llength $fields] == 2 && [string is double -strict [lindex $fields 1]]} {
      set worst [lindex $fields 1]
    } else {
      fail "$file line $number cannot be read: $line"
    }
  }
  if {[llength $paths] == 0 || $worst eq ""} {
    fail "$file holds no paths or no worst slack"
  }
  set paths [lsort -real -index 0 $paths]
  set first [lindex $paths 0 0]
  if {abs($first - $worst) > 0.01} {
    fail "$file: worst path $first ps against the timer's worst slack $worst ps"
  }

  set ends {}
  foreach path $paths {
    dict set ends [lindex $path 3] 1
  }
  puts $out ""
  puts $out "$title: worst slack $first ps, [dict size $ends] endpoints"
  puts $out ""
  set rows {}
  set rank 0
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lassign $path slack check start end start_unit end_unit memory
    lappend rows [list [incr rank] $slack $check $start $end $start_unit $end_unit $memory]
  }
  table $out {rank slack check start end {start unit} {end unit} memory} $rows

  # worst slack by class, over the worst path to each endpoint and each
  # worst path from or to a memory
  set classes {}
  foreach path [concat $paths $memory_paths] {
    lassign $path slack check start end start_unit end_unit memory
    set key [list "$start_unit -> $end_unit" [expr {$memory eq "-" ? "no" : "yes"}]]
    if {![dict exists $classes $key] || $slack < [dict get $classes $key worst]} {
      dict set classes $key worst $slack
    }
    dict set classes $key ends $end 1
  }
  set rows {}
  dict for {key class} $classes {
    lappend rows [list {*}$key [dict size [dict get $class ends]] [dict get $class worst]]
  }
  puts $out ""
  puts $out "$title: worst slack by class"
  puts $out ""
  table $out {class memory endpoints slack} [lsort -real -index 3 $rows]

  set rows {}
  foreach memory {yes no} {
    set slack {}
    set ends {}
    dict for {key class} $classes {
      if {[lindex $key 1] eq $memory} {
        lappend slack [dict get $class worst]
        set ends [dict merge $ends [dict get $class ends]]
      }
    }
    if {[llength $slack]} {
      lappend rows [list $memory [dict size $ends] [tcl::mathfunc::min {*}$slack]]
    } else {
      lappend rows [list $memory 0 -]
    }
  }
  puts $out ""
  table $out {memory endpoints slack} $rows

  puts [format "%-24s worst %8.2f ps  %s" $title $first [lrange [lindex $paths 0] 2 3]]
}
close $out
file rename -force $report_file.part $report_file
puts "report in $report_file"
