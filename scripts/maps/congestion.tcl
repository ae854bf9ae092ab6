foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Wire density estimated from each net's bounding box (RUDY), against the
# routing capacity of every bin. The heat map is only filled in a session
# with the viewer, even offscreen.
gui::set_heatmap RUDY rebuild
gui::dump_heatmap RUDY $::env(TABLE)
exit
