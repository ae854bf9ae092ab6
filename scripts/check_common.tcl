foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\+?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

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

