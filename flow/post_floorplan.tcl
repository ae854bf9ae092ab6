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

# Clock gates may take the flops' flavour, since their enables from the
# ports meet a clock that arrives ahead of the mean.
if {[info exists ::env(CLOCK_GATE_FLAVOUR)] && $::env(CLOCK_GATE_FLAVOUR) ne ""} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICGx[0-9]+_ASAP7_75t_)R$} $master -> base]} {
      $inst swapMaster [[ord::get_db] findMaster $base$::env(CLOCK_GATE_FLAVOUR)]
      incr swapped
    }
  }
  utl::info FLW 931 "$swapped clock gates to flavour $::env(CLOCK_GATE_FLAVOUR)"
}

source $::env(FLOW_DIR)/scan_swap.tcl
