set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set design plumbline

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "no macro $design in $views/$design.lef"
}

set faults 0
proc fault {text} {
  puts "fault: $text"
  incr ::faults
}

set width [$master getWidth]
set height [$master getHeight]
puts "$design: class [$master getType], [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, [llength [$master getMTerms]] pins"
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}

# pins by side
proc side_of {name} {
  switch -glob -- $name {
    chan_* - sched_* { return west }
    wgt_* { return east }
    default { return south }
  }
}

set ports 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {[$box xMin] == 0} { lappend sides west }
      if {[$box xMax] == $width} { lappend sides east }
      if {[$box yMin] == 0} { lappend sides south }
      if {[$box yMax] == $height} { lappend sides north }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {[lsort $layers] ne {M8 M9}} {
      fault "$name on [lsort $layers], not on M8 and M9"
    }
    continue
  }
  incr ports
  if {[llength $layers] != 1 || [lindex $layers 0] ni {M4 M5}} {
    fault "$name on $layers, not on one of M4 and M5"
  }
  if {[side_of $name] ni $sides} {
    fault "$name touches [expr {[llength $sides] ? [lsort -unique $sides] : "no edge"}], not the [side_of $name] edge"
  }
}
puts "signal pins: $ports"

# use of the clock and supply pins
set uses {}
foreach mterm [$master getMTerms] {
  dict lappend uses [$mterm getSigType] [$mterm getName]
}
foreach {use expected} [list CLOCK $::env(CHECK_CLOCK_PORTS) POWER VDD GROUND VSS] {
  set found [expr {[dict exists $uses $use] ? [lsort [dict get $uses $use]] : {}}]
  puts "use $use: $found"
  if {$found ne [lsort $expected]} {
    fault "pins of use $use are [expr {[llength $found] ? $found : "none"}], not [lsort $expected]"
  }
}

# the same ports as the netlist
set netlist_in [open $views/$design.v]
set netlist_ports {}
while {[gets $netlist_in line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} {
    if {$range eq ""} {
      lappend netlist_ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_ports "$name\[$bit\]"
      }
    }
  } elseif {[llength $netlist_ports]} {
    break
  }
}
close $netlist_in
set lef_ports [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]
foreach name $netlist_ports {
  if {$name ni $lef_ports} {
    fault "$name of the netlist has no pin"
  }
}
foreach name $lef_ports {
  if {$name ni $netlist_ports} {
    fault "pin $name is not a port of the netlist"
  }
}

# obstructions
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  } elseif {[string match M* $layer]} {
    fault "partial obstruction on $layer"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    fault "$layer is not blocked over the outline"
  }
}
foreach layer {M8 M9} {
  if {$layer in $covered} {
    fault "$layer is blocked, so the top cannot strap over the block"
  }
}
puts "blocked over the whole outline: [lsort -unique $covered]"

if {$faults} {
  puts "LEF FAIL: $faults faults"
  exit 1
}
puts "LEF PASS"
