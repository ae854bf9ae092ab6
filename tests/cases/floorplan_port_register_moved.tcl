# Bad floorplan for the floorplan check: the apb_pslverr output register is
# moved from the west column to the middle of the lane band. With the gaps
# set, the check must fail on the port registers.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_apb_bridge/apb_pslverr*} [$inst getName]]} {
    $inst setLocation 120000 80000
    incr moved
  }
}
if {$moved != 1} {
  error "no apb_pslverr register to move"
}
