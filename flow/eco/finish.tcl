read_lef $::env(TECH_LEF)
foreach lef [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}
read_def $::env(ECO_DIR)/eco.def

# No cell moves in a metal-only change, so fill must find every gap filled.
set before [llength [[ord::get_db_block] getInsts]]
filler_placement $::env(FILL_CELLS)
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
if {$added != 0} {
  utl::error FLW 965 "fill added $added cells to the patched layout"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
