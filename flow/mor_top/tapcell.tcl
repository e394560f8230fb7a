# mor_top rows and taps

# The halo keeps a row-free margin around every macro for pin access. Row
# pieces that end up shorter than a tap interval are dropped rather than
# left without a tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MOR_MACRO_HALO) -halo_width_y $::env(MOR_MACRO_HALO) \
  -row_min_width 14
