# Bad spares for the spare check: the clock pin of the first grid group's
# flop is moved behind the sequencer's clock gate. The check must fail on
# the spare flop clocks and nothing else.
set block [ord::get_db_block]
set gated_net ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_pm_seq* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set gated_net [$iterm getNet]
      }
    }
    break
  }
}
set clock_pin [[$block findInst spare_grid_0_dff_0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $gated_net
