# Taps and end caps

# Rows under 14 um get no taps, so tapcell drops them: that clears the
# channels between the partitions of rows.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TOP_ROW_MIN_WIDTH)
