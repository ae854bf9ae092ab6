foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flow settings, an included file first
proc read_settings {file} {
  global settings
  set config [open $file]
  set lines [split [read $config] \n]
  close $config
  foreach line $lines {
    if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$} $line -> name]} {
      read_settings [file join [file dirname $file] $name]
    } elseif {[regexp {^include\s} $line]} {
      error "cannot follow $line in $file"
    }
    if {[regexp {^export\s+(\w+)\s*\+?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
}
set settings [dict create]
read_settings $::env(FLOW_CONFIG)

set failures 0
proc result {passed item detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

