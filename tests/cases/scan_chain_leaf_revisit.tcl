# Bad chain order for the scan chain check: the third flop of chain 0 is
# clocked from the leaf of a flop further down the chain, so the chain runs
# through that leaf twice. The check must fail on the chain order and on
# nothing else.
set block [ord::get_db_block]
set chain {}
set inst [next_in_chain [[$block findBTerm "scan_in\[0\]"] getNet]]
while {$inst ne "" && [llength $chain] < 200} {
  lappend chain $inst
  set inst [next_in_chain [[$inst findITerm QN] getNet]]
}
set moved [lindex $chain 2]
set near {}
foreach neighbour [lrange $chain 1 3] {
  lappend near [[[$neighbour findITerm CLK] getNet] getName]
}
foreach later [lrange $chain 5 end] {
  set leaf [[$later findITerm CLK] getNet]
  if {[$leaf getName] ni $near} {
    [$moved findITerm CLK] disconnect
    [$moved findITerm CLK] connect $leaf
    break
  }
}
