# The reset selects keep their cell, so that the func case analysis cuts the
# reset ports at them. Repair could otherwise rebuild the select with a
# consensus term that keeps the port on the reset net.
set kept_selects 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_select [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_selects
  }
}
if {$kept_selects != 4} {
  utl::error FLW 922 "found $kept_selects reset selects, expected 4"
}

source $::env(FLOW_DIR)/scan_swap.tcl
