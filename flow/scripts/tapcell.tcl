# Row cutting

# Cut rows under the macros and their halos, and drop the narrow strips left beside
# the banks, whose Metal1 rails no supply strap would reach. The platform has no tap cells.
cut_rows -halo_width_x $::env(INFL_HALO) -halo_width_y $::env(INFL_HALO) -row_min_width 40
