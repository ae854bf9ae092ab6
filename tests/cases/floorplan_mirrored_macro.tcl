# Bad floorplan for the floorplan check: the first covariance macro of bank 0
# is mirrored in place, so its pins face the west column instead of its
# channel. The check must fail on the bank 0 orientation and nothing else.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*g_macro\[0\].u_bank0*} [string map {\\ ""} [$inst getName]]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}
