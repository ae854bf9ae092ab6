# Bad spares for the spare check: the first lane group is taken out, and one
# input of the first grid group's NOR4 is left open. The check must fail on
# the spares at the update adders and on the spare inputs, and nothing else.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_lane_0_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
[[$block findInst spare_grid_0_nor4_0] findITerm B] disconnect
