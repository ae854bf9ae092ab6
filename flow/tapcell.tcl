# Taps stand 50 um apart in each row and alternate by half that between rows,
# so that no cell is more than 25 um from a tap against the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
