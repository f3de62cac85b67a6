# Rows are cut 1 um around each macro. The channel rows between a pair of banks are about
# 10 um long, so their end caps, which are tap cells, keep every cell there within reach.
# Rows under 6 um, in the gaps where two macros turn their backs, are dropped.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.0 \
  -halo_width_y 1.0 \
  -row_min_width 6.0
