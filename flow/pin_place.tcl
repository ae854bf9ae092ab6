set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]

# ports in bus order for each pattern, lowest bit first
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[([0-9]+)\]$} $name -> bit
        if {![info exists bit]} {
          set bit 0
        }
        lappend matched [list $bit $name]
        unset bit
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

proc place_row {names layer edge first step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position $first
  foreach name $names {
    switch $edge {
      west {set location [list [expr {[$die xMin] / double($dbu)}] $position]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $position]}
      south {set location [list $position [expr {[$die yMin] / double($dbu)}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# macro rows along the south and north edges
set bank1 {}
set row_top [expr {[$core yMin] / double($dbu)}]
set row_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    if {[string match $::env(COVARIANCE_MACROS) [$inst getName]]} {
      lappend bank1 [list [$box xMin] [$box xMax]]
    }
    set row_top [expr {max($row_top, [$box yMax] / double($dbu))}]
  } else {
    set row_bottom [expr {min($row_bottom, [$box yMin] / double($dbu))}]
  }
}
set bank1 [lsort -integer -index 0 $bank1]

# west edge: channel reports above, schedule commands below
set west [ports sched_data* sched_ready sched_valid chan_tdata* chan_tdest* chan_tlast chan_tready chan_tvalid]
set corner 5.0
set step [expr {($die_y1 - $die_y0 - 2 * $corner) / ([llength $west] - 1)}]
place_row $west M4 west [expr {$die_y0 + $corner}] $step

# east edge, between the output buffer and the coupling memory
set east [ports wgt_tdata* wgt_tdest* wgt_tlast wgt_tready wgt_tvalid]
set margin 2.0
set step [expr {($row_bottom - $row_top - 2 * $margin) / ([llength $east] - 1)}]
place_row $east M4 east [expr {$row_top + $margin}] $step

# south edge, west end: resets, test, apb
set south [ports rst_n apb_rst_n apb_clk test_mode scan_en scan_in* scan_out* \
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_prdata* apb_pready apb_pslverr]
place_row $south M5 south [expr {$die_x0 + $corner}] $::env(PIN_PITCH)

# The core clock enters through the gap in the middle of bank 1, between the
# two central macro pairs, to keep its trunk short.
if {[llength $bank1] < 2} {
  utl::error FLW 911 "no bank of macros on the south edge"
}
set middle [expr {[llength $bank1] / 2}]
set gap_x0 [lindex $bank1 [expr {$middle - 1}] 1]
set gap_x1 [lindex $bank1 $middle 0]
place_row clk M5 south [expr {($gap_x0 + $gap_x1) / 2.0 / $dbu}] 0
