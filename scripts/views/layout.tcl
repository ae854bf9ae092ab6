set odb_file $::env(VIEWS_ODB)
set out_dir $::env(VIEWS_DIR)
set design plumbline

read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$odb_file holds [$block getName], not $design"
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

# Cells without a signal pin (fill, taps, decaps) stay out of the netlist,
# as in the flow's own.
set physical {}
dict for {name master} $masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical $name
  }
}

# routed netlist
set netlist $out_dir/$design.v
write_verilog -remove_cells $physical $netlist
if {[file size $netlist] == 0} {
  error "$netlist is empty"
}

# supply pin shapes by layer
set supply_boxes {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend supply_boxes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc inside_any {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

# A layer whose every shape lies inside a supply pin is left open in the
# abstract, so that the top can run its own straps over the block. The
# abstract otherwise blocks every occupied layer across the whole outline.
set open_layers [dict keys $supply_boxes]

proc close_layer {layer} {
  set ::open_layers [lsearch -all -inline -not -exact $::open_layers $layer]
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach layer $layers {
        if {$layer in $open_layers && ![inside_any $rect [dict get $supply_boxes $layer]]} {
          close_layer $layer
        }
      }
    }
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      close_layer [[$decoder getLayer] getName]
      continue
    } else {
      continue
    }
    close_layer [[$via getTopLayer] getName]
    close_layer [[$via getBottomLayer] getName]
  }
}

dict for {name master} $masters {
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    if {[$shape getTechLayer] ne "NULL"} {
      close_layer [[$shape getTechLayer] getName]
    }
  }
}
puts "layers left open over the block: $open_layers"

# The router leaves the clock ports as signals, and the abstract takes the
# use of each pin from its port, so the clock ports are marked here.
foreach name $::env(VIEWS_CLOCK_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no clock port $name in $odb_file"
  }
  $bterm setSigType CLOCK
}

# abstract
set raw_lef $out_dir/work/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set lef_in [open $raw_lef]
set lines [split [read $lef_in] \n]
close $lef_in
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in $open_layers}]
  }
  if {!$skip} {
    lappend kept $line
  }
}
set lef $out_dir/$design.lef
set lef_out [open $lef w]
puts -nonewline $lef_out [join $kept \n]
close $lef_out

# the abstract must hold every port and block the signal layers
set text [join $kept \n]
if {![regexp "MACRO $design\\s" $text]} {
  error "$lef has no macro $design"
}
foreach bterm [$block getBTerms] {
  if {[string first "\n  PIN [$bterm getName]\n" $text] < 0} {
    error "$lef lacks pin [$bterm getName]"
  }
}
foreach name $::env(VIEWS_CLOCK_PORTS) {
  if {![regexp "\n  PIN $name\n\[^\n\]*\n    USE CLOCK ;" $text]} {
    error "$lef does not mark $name as a clock"
  }
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  error "$lef has no obstructions"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![regexp "LAYER $layer ;" $obstructions]} {
    error "$lef has no obstruction on $layer"
  }
}
puts "wrote $netlist and $lef"
