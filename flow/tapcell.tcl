# rows too short for a tap to serve are dropped, so that no cell lands out of
# a tap's reach beside a macro or in a routing channel.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(MIN_ROW_WIDTH)
