# The lane regions hold only for the first global placement. The second
# pass holds the lane cells where they stand and lets the other units back
# into the lane band, which the regions kept them out of.
proc lane_band {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west {}
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::env(COVARIANCE_MACROS) [$inst getName]]} {
      set box [$inst getBBox]
      lappend west [$box xMin]
      lappend west [$box xMax]
      if {[regexp {u_bank1} [$inst getName]]} {
        lappend south [$box yMax]
      } else {
        lappend north [$box yMin]
      }
    }
  }
  return [lmap value [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$south] \
    [tcl::mathfunc::max {*}$west] [tcl::mathfunc::min {*}$north]] {expr {$value / double($dbu)}}]
}

set guided 0
foreach region [[ord::get_db_block] getRegions] {
  if {[string match lane_* [$region getName]]} {
    odb::dbRegion_destroy $region
    set guided 1
  }
}
if {$guided} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {g_lane\\?\[[0-9]+\\?\]} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  utl::info FLW 942 "[llength $held] lane cells held for the second pass"

  # The other units are drawn into the band by their wires to every lane.
  # A density cap over the band keeps them from filling it far above the
  # rest of the core, which overflowed global routing there.
  set band [lane_band]
  set cap [create_blockage -region $band -max_density $::env(LANE_BAND_DENSITY)]
  global_placement -incremental -density [place_density_with_lb_addon] \
    -routability_driven -timing_driven -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
  odb::dbBlockage_destroy $cap
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

source $::env(FLOW_DIR)/scan_stitch.tcl
