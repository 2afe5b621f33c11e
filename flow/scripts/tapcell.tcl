# Taps and end caps

# The end caps are tap cells as well. No row of the logic column is 60 um
# long, so they alone keep every cell within the kit's 30 um of a tap, and
# TAP_DISTANCE only adds taps between them.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
