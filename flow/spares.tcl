set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group mix, the multiplexer as AO22 with one of the group's inverters on the
# select, since the library has no two-input multiplexer
set spare_mix {
  inv   INVx1_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  ao21  AO21x1_ASAP7_75t_L   1
  oa21  OA21x2_ASAP7_75t_L   1
  nor4  NOR4xp75_ASAP7_75t_L 2
  and4  AND4x1_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L   1
  mux2  AO22x1_ASAP7_75t_L   1
  dff   DFFHQNx1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spare_pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set group_width [expr {round(3.0 * $dbu)}]

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

source $::env(FLOW_DIR)/scan_procs.tcl
set clock_net [port_net clk]

# areas kept free of spares: macros with their halo and the blockages
set keepouts {}
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_at {x y width height} {
  global keepouts core
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

# A group fills rows of about 3 um from its corner. Inputs are tied low by
# the group's own tie cell and outputs are left open. The flop hangs on the
# clock so that an ECO can use it without touching the tree.
set groups {}
set spare_insts {}
proc add_group {region x y} {
  global block db spare_mix tie_master group_width site_width row_height row_orient core groups clock_net spare_insts keepouts
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set width [expr {$group_width + 4 * $site_width}]
  set height [expr {2 * $row_height}]
  if {![free_at $x $y $width $height]} {
    return 0
  }
  lappend keepouts [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set index [expr {[dict exists $groups $region] ? [llength [dict get $groups $region]] : 0}]
  set name spare_${region}_$index
  dict lappend groups $region $name

  set low [odb::dbNet_create $block ${name}_low]
  set cells [list [list tie $tie_master]]
  foreach {kind cell count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list ${kind}_$copy [$db findMaster $cell]]
    }
  }
  set column $x
  foreach cell $cells {
    lassign $cell kind master
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    lappend spare_insts $inst
    if {$column + [$master getWidth] > $x + $group_width} {
      set column $x
      set y [expr {$y + $row_height}]
    }
    if {[dict exists $row_orient $y]} {
      $inst setOrient [dict get $row_orient $y]
    }
    $inst setLocation $column $y
    $inst setPlacementStatus PLACED
    set column [expr {$column + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind eq "tie"} {
          $iterm connect $low
        }
      } elseif {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
  }
  return 1
}

# the grid over the core
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
  for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
    add_group grid $x $y
  }
}

# Each update adder gets the three free places nearest to the mean place of
# its result registers, because a change to its saturation needs about six
# gates. Those registers often sit between two macros, where a group only
# fits off the macros' halos.
set adders {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*/u_update_[iq])/result\[[0-9]+\]} $name -> adder]} {
    dict lappend adders $adder [center $inst]
  }
}
if {[dict size $adders] == 0} {
  utl::error FLW 957 "no update adders found"
}
set reach [expr {round(16.0 * $dbu)}]
set step_x [expr {10 * $site_width}]
foreach adder [lsort [dict keys $adders]] {
  set points [dict get $adders $adder]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  # A channel between macros leaves about one group width free, which the
  # coarse steps can miss, so a second search steps by single sites.
  set placed 0
  foreach step [list $step_x $site_width] {
    set places {}
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      for {set dy -$reach} {$dy <= $reach} {incr dy $row_height} {
        lappend places [list [expr {abs($dx) + abs($dy)}] [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
    foreach place [lsort -integer -index 0 $places] {
      incr placed [add_group lane [lindex $place 1] [lindex $place 2]]
      if {$placed == 3} {
        break
      }
    }
    if {$placed == 3} {
      break
    }
  }
  if {$placed < 3} {
    utl::error FLW 953 "no room for spares beside $adder"
  }
}

# The control units get a second group in the bins of the grid where most of
# their cells lie, one group for every SPARE_EAST_CELLS of their cells, so
# that their share of spares follows their size.
set control_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [center $inst] x y
  set bin [expr {($x - [$core xMin]) / $spare_pitch}],[expr {($y - [$core yMin]) / $spare_pitch}]
  dict incr bin_cells $bin
  foreach prefix $::env(SPARE_EAST_UNITS) {
    if {[string first $prefix [$inst getName]] == 0} {
      dict incr bin_control $bin
      incr control_cells
      break
    }
  }
}
set wanted [expr {round(double($control_cells) / $::env(SPARE_EAST_CELLS))}]
set bins {}
dict for {bin count} $bin_control {
  if {2 * $count >= [dict get $bin_cells $bin]} {
    lappend bins [list $bin $count]
  }
}
set placed 0
foreach entry [lsort -integer -decreasing -index 1 $bins] {
  if {$placed == $wanted} {
    break
  }
  lassign [split [lindex $entry 0] ,] column row
  set x [expr {[$core xMin] + $column * $spare_pitch + $spare_pitch / 2}]
  set y [expr {[$core yMin] + $row * $spare_pitch + $spare_pitch / 2}]
  foreach {dx dy} {1 1 -1 -1 1 -1 -1 1} {
    if {[add_group east [expr {$x + $dx * $spare_pitch / 4}] [expr {$y + $dy * $spare_pitch / 4}]]} {
      incr placed
      break
    }
  }
}
if {$placed < $wanted} {
  utl::error FLW 958 "$placed of $wanted spare groups placed over the control units"
}

# Supplies are joined before the gates are held, because global_connect
# passes over instances that are dont-touch.
global_connect
foreach inst $spare_insts {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach region [dict keys $groups] {
  utl::info FLW 954 "[llength [dict get $groups $region]] spare groups in region $region"
}
utl::info FLW 955 "[llength $spare_insts] spare cells with their tie cells"
