# Before global routing

# Layer adjustments of the derived platform
source $::env(PLATFORM_DIR)/route_adjustments.tcl

# Diodes across the lane's edge
source $::env(INFL_FLOW)/scripts/edge_diodes.tcl
