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

# Clock gates may take the flops' flavour, and those that CLOCK_GATES_SLVT
# names take SLVT, since their enables from the ports meet a gate clock that
# arrives ahead of the mean.
if {[info exists ::env(CLOCK_GATE_FLAVOUR)] && $::env(CLOCK_GATE_FLAVOUR) ne ""} {
  set fast_gates [expr {[info exists ::env(CLOCK_GATES_SLVT)] ? $::env(CLOCK_GATES_SLVT) : {}}]
  set swapped 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+_ASAP7_75t_)R$} $master -> base]} {
      continue
    }
    set flavour $::env(CLOCK_GATE_FLAVOUR)
    foreach pattern $fast_gates {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        set flavour SL
        incr fast
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $base$flavour]
    incr swapped
  }
  utl::info FLW 931 "$swapped clock gates to flavour $::env(CLOCK_GATE_FLAVOUR), $fast of them to SLVT"
}

source $::env(FLOW_DIR)/scan_swap.tcl
