# cell sizes from LEF: name -> {width height}, and the row site
proc lef_sizes {files} {
  set sizes [dict create]
  set site {}
  foreach path $files {
    set file [open $path]
    set kind ""
    set name ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*(MACRO|SITE)\s+(\S+)\s*$} $line -> kind name]} {
        continue
      }
      if {$name ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        if {$kind eq "MACRO"} {
          dict set sizes $name [list $width $height]
        } elseif {$site eq ""} {
          set site [list $name $width $height]
        }
        set name ""
      }
    }
    close $file
  }
  return [list $sizes $site]
}

# Area of every leaf instance under TOP, by kind. A module that is
# instantiated several times counts each time.
proc netlist_area {netlist top sizes} {
  set file [open $netlist]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
      set contents($module) {}
      continue
    }
    if {$module ne "" && [regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type]} {
      lappend contents($module) $type
    }
  }
  close $file
  if {![info exists contents($top)]} {
    error "no module $top in $netlist"
  }

  set totals [dict create cells 0.0 macros 0.0 instances 0 macro_count 0 unknown {}]
  set stack [list $top]
  while {[llength $stack] > 0} {
    set module [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach type $contents($module) {
      if {[info exists contents($type)]} {
        lappend stack $type
      } elseif {[dict exists $sizes $type]} {
        lassign [dict get $sizes $type] width height
        if {[string match fakeram* $type]} {
          dict set totals macros [expr {[dict get $totals macros] + $width * $height}]
          dict incr totals macro_count
        } else {
          dict set totals cells [expr {[dict get $totals cells] + $width * $height}]
          dict incr totals instances
        }
      } elseif {$type ni [dict get $totals unknown]} {
        dict lappend totals unknown $type
      }
    }
  }
  return $totals
}
