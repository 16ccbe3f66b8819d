# Rows and tap cells

# Row pieces narrower than MIN_ROW_PIECE beside a macro get no tap, so
# they are dropped. The floorplan is sized so that none should arise.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(MIN_ROW_PIECE)
