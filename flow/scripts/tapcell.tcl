# Row cutting

# Cut rows under the macros and their halos, and drop strips narrower than the level's
# INFL_ROW_MIN_WIDTH: in the lane the strips beside the banks, whose Metal1 rails no
# supply strap would reach. The top keeps its 39.84 um channels, where repair buffers
# on the lanes' ring nets belong. The platform has no tap cells.
cut_rows -halo_width_x $::env(INFL_HALO) -halo_width_y $::env(INFL_HALO_Y) \
  -row_min_width $::env(INFL_ROW_MIN_WIDTH)
