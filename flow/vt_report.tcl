# share of SLVT cells among the standard cells, taps and fill aside
proc report_slvt_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  utl::info FLW 930 [format "SLVT after %s: %d of %d cells, %.2f%%" $stage $slvt $cells $share]
  set out [open $::env(REPORTS_DIR)/slvt_share.txt a]
  puts $out [format "%-10s %7d %7d %6.2f" $stage $slvt $cells $share]
  close $out
}
