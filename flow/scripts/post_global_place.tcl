# After global placement

# Move the top's registers out of the channels and the corridor, ahead of the chains
if {[info exists ::env(INFL_REGION_REGISTERS)]} {
  source $::env(INFL_FLOW)/scripts/region_registers.tcl
  infl_move_region_registers
}

# Rebuild the buffering of the scan enable as a tree, before the chains and spare cells
# change the netlist behind the resizer's back (stitching destroys port buffers through
# the database, and any resizer command after it stops with EST-0104)
source $::env(INFL_FLOW)/scripts/fanout_tree.tcl
foreach port $::env(INFL_FANOUT_TREE_PORTS) {
  infl_build_fanout_tree $port
}

# Stitch the scan chains first, so that no chain reaches a spare flop
source $::env(INFL_FLOW)/scripts/scan_stitch.tcl
source $::env(INFL_FLOW)/scripts/spare_cells.tcl
